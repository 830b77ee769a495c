.. ---------------------------------------------------------------------------
.. hold4.rst  Hold targets raised on the leaves that clock moves change
.. ---------------------------------------------------------------------------

======================================================================
Run hold4: hold repair on the leaves that the ECO clock moves change
======================================================================

In run signoff9 the worst hold at FF after the ECO stage was +2.8 ps, on
u_cov.u_lane0.u_mult_rr.carry[23]_reg/QN to carry[24]_reg/SI, a path that
read 19.85 ps before the stage (runs/signoff9.rst, section 1;
doc/design_review.rst, row I30). The clock moves change the arrival of
every register left on a source or target leaf, since those leaf nets are
routed again with other loads, and the extraction that chooses the hold
endpoints holds the wires before the moves.

Commit 5fa2411 gives the hold endpoints of paths launched or captured by a
register on such a leaf a target 20 ps higher (27 ps instead of 7 ps),
about the 17 ps that the carry[24] path lost. Commit 92f0ad6 changes only
the session's messages. Both were first made as commits ead554e and
8d7f5f9 on a side branch, with the same file content, and run hold4 ran
ead554e.

1 ECO stage by hand
===================

Run hold4 ran the ECO stage's sessions of that commit by hand on run
signoff8's routed database, in a scratch build folder: the second session
of the clock step (eco_clock_apply.tcl, 8 threads) on signoff9's clock
moves and extraction; the routing session (eco_clock_route.tcl, 8
threads) with signoff8's DRT-1231 pin listed ahead, so that the round
that stops on it was not run again; then eco.tcl and eco_apply.tcl (4
threads). Make would run the same sessions, with one more routing round.

* Selection: 90 registers on the 8 changed leaves; 83 hold endpoints of
  their paths under 27 ps and 21 under 7 ps elsewhere (the session's line
  reads ``104 endpoints under 7.0 ps``, which commit 92f0ad6 corrects).
  The session put in 137 BUFx2_ASAP7_75t_L cells: one on 73 endpoints,
  two on 29 and three on 2. carry[24]_reg/SI was among them (19.85 ps,
  one cell). The detailed placer moved them by 11.0 um at most, with
  every other cell locked (total 221.0 um), and 246 nets went to routing.
* Routing: 187, 38, 29 and 0 violations after the router's iterations,
  32.8 minutes, peak 32.5 GB in the router's log; the session's checks
  passed (``eco clock: 246 nets routed again, and 1 more for pins without
  access``).
* Repair, on the stage's own extraction of the routed wires::

    routed   setup   -11.4 ps  TNS     -61.3 ps  hold     6.5 ps  TNS       0.0 ps
    eco      setup     2.4 ps  TNS       0.0 ps  hold     6.5 ps  TNS       0.0 ps
    29 cells swapped for setup, 0 for slew and 0 clock buffers for hold, between LVT and SLVT; 136778 nets keep their wires

  The worst hold endpoint is now u_vec_1.u_rf (from
  u_solver.vec1_raddr[1]_reg), at 6.5 ps, which no move touched.

2 Sign-off run on that database
===============================

The finish and GDS recipes of the Makefile were then run by hand on the
stage's output in a clone of ead554e (its files equal to 98f1943's but for
the ECO clock step, runs/signoff.csv and signoff/pending included), with
the other stages' outputs copied from run signoff9's build, and ``signoff
run signoff/dpd.toml --out build/signoff/hold4`` (signoff 1.6d) ran on it
from 13:20 to 13:51 and ended::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed 2 of 2, and the record check 18 of 18 against the
file of run record9. Its figures beside signoff9's:

================================  ==========================  ==========================
Figure                            signoff9                    hold4
================================  ==========================  ==========================
Setup, SS                         +2.004 ps                   +2.433 ps
Hold, SS, TT, FF                  +19.2, +12.5, +2.826 ps     +19.2, +13.2, +6.515 ps
Worst hold endpoint at FF         carry[24]_reg/SI            u_vec_1.u_rf/raddr_in[1]
Placed cells                      135,750                     135,866
Power                             108.145 mW                  108.147 mW
Static IR drop, VDD               1.628%                      1.603%
Wire length                       739,311 um                  739,513 um
================================  ==========================  ==========================

The project's own checks (scripts/own_checks.sh) then ran on that build.
All seven passed (``own checks: 7 passed, 0 failed``): vt_share (SLVT 6.75%),
utilization (55.43% starting), gated_share, the clock table (clk_core
324.7 ps insertion and 41.2 ps skew over all 16,493 sinks, clk_orx
229.8 ps and 52.6 ps, gated share 94.56%), scan_shift through all ten
chains (1,366 s), and reset_x_rtl and reset_x_gate (531 samples, 0
errors each).

This is not a make signoff: the ECO outputs came from the scratch folder
and the finish and GDS recipes were run by hand, so it is no release run.
A make signoff of 92f0ad6 or later from a fresh clone would make the
same sessions at the same thread counts, with the routing round that
stops on the DRT-1231 pin first.
