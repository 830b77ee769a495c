.. ---------------------------------------------------------------------------
.. signoff16.rst  make signoff of the head with the hold stage
.. ---------------------------------------------------------------------------

=====================================================================
Run signoff16: the PHASE and ORx stop mend with the hold stage
=====================================================================

Run signoff16 is ``make signoff`` in a fresh clone of commit 9074ae3 (the
mend of commit fe14f2a, the pin stage of commit 8ce0912 and the hold stage
of commit 91297c1), beside the locked limits, with an empty HOME and a
plain build/ folder, at NUM_CORES=4 and ROUTE_CORES=12, started at 15:05
and ended at 18:30 with status 0. Nothing else ran beside it except CI run
ci19, during global routing. The machine was new to this run and faster
than that of run signoff14: detailed routing took 44.9 minutes against
1 h 29.3 min.

1 Stages to the pin stage
=========================

Every stage to the pin stage repeated run signoff14 (runs/signoff14.rst,
sections 1 to 3) figure for figure: 127,577 synthesized cells,
22,555.7 um2 with macros, placement at -15.4 and -81.4 ps, 2,421 hold
cells after the tree, 311 after global routing at +8.0 ps of hold, no
overflow, and the same violation counts after each iteration of detailed
routing (43,230, 6,431, 4,598, 183, 10 and 0; 30.8 GB peak in the
router's log).

The ECO stage (16:28 to 17:00) found the clock pin that signoff14's had
found and moved none, put in the same two delay cells at FF, routed its
four nets in one round of 16.6 minutes (9, 7, 6 and 0 violations), and
read::

    routed   setup   -62.1 ps  TNS    -458.0 ps  hold     7.1 ps  TNS       0.0 ps
    eco      setup     2.3 ps  TNS       0.0 ps  hold     7.1 ps  TNS       0.0 ps
    4 cells swapped for setup, 0 for slew and 0 clock buffers for hold, between LVT and SLVT; 133280 nets keep their wires

The pin stage (17:00 to 17:29) put in the same buffer at
``u_ctrl.cov_apb_rd_en_reg/CLK`` (69.1 ps of slew at TT, 11.3 ps
estimated after) and routed its two nets in one round of 21.1 minutes
(12, 5, 4 and 0 violations).

2 Hold stage
============

The hold stage ran from 17:29 to 18:04. Its extraction and its six
selection sessions, each with one mode's constraints and one corner's
libraries, parasitics read first, read (the first line of each
selection log)::

    eco hold: shift mode at FF with 0 earlier cells: worst hold -3.16 ps, worst setup 482.07 ps, 8 endpoints under 7.0 ps
    eco hold: shift mode at TT with 8 earlier cells: worst hold 6.12 ps, worst setup 358.21 ps, 1 endpoints under 7.0 ps
    eco hold: shift mode at SS with 9 earlier cells: worst hold 11.46 ps, worst setup 128.93 ps, 0 endpoints under 7.0 ps
    eco hold: func mode at FF with 0 earlier cells: worst hold 7.11 ps, worst setup 296.11 ps, 0 endpoints under 7.0 ps
    eco hold: func mode at TT with 0 earlier cells: worst hold 16.86 ps, worst setup 210.30 ps, 0 endpoints under 7.0 ps
    eco hold: func mode at SS with 0 earlier cells: worst hold 26.66 ps, worst setup 2.35 ps, 0 endpoints under 7.0 ps

which is what trial modehold1 read on signoff14's database
(runs/modehold1.rst). It put in nine BUFx2 cells, one at each of the SE
pins of ``w_re_carry[8]`` to ``w_re_carry[11]`` and ``w_re_sum[8]`` to
``w_re_sum[11]`` (chosen at FF) and ``w_re_sum[6]`` (chosen at TT) of
``u_act_b.lane[1].u_lane``, all on the net of scan_en's port buffer
``input510``, at x 123.6 to 132.2 um and y 3.0 to 5.9 um. At FF its
estimates were::

    repaired u_act_b.lane[1].u_lane.w_re_carry[11]_reg/SE    hold   -3.34 ->   12.42 ps
    repaired u_act_b.lane[1].u_lane.w_re_sum[11]_reg/SE      hold   -4.60 ->   10.97 ps

The ten changed nets were routed in one round of 17.9 minutes (31, 11,
4 and 0 violations, 30.8 GB peak in the router's log). Finish and GDS
followed by 18:06.

3 Sign-off run
==============

``signoff run signoff/dpd.toml``, as make calls it (signoff 1.6d), ran
from 18:06 to 18:30 with the own checks beside it, and ended::

    PASS  slack        42 of 42 items passed, 658 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed 3 of 3 against the locked limits beside the clone.
The worst shift hold is now +6.7 ps at FF, at
``u_act_b.lane[0].u_lane.w_re_carry[8]_reg/SE`` from scan_en, a pin
that the hold stage did not read under its 7 ps target before the nine
cells were added. The record check passed every figure against the
runs/signoff.csv of commit 87559da (run record12's figures with run
record14b's exception figures). The main figures of the report:

==========================================  ==================  ==================
Figure                                      signoff16           signoff14
==========================================  ==================  ==================
Setup, func, SS                             +2.348 ps           +2.348 ps
Hold, func, SS, TT and FF                   +26.7, +16.9,       +26.7, +16.9,
                                            +7.1 ps             +7.1 ps
Setup and hold, shift, SS                   +128.9, +11.2 ps    +128.9, +1.7 ps
Hold, shift, TT and FF                      +8.8, +6.7 ps       -1.6, -3.2 ps
Synthesized cells                           127,567             127,567
Placed cells                                132,374             132,365
Cell area                                   17,279.3 um2        17,278.6 um2
Utilization, final                          57.30%              57.30%
Wire                                        665,641 um          665,633 um
Power, workload at the func clocks, TT      103.9 mW            103.9 mW
IR drop, VDD                                1.08%               1.08%
Clock-pin slew, TT (limit 60 ps)            41.5 ps             41.5 ps
Port skew, largest of all clocks and modes  32.0 ps             32.0 ps
clk_core port skew, func (limit 44.4 ps)    15.2 ps             not read
Excepted endpoints                          5,008               5,008
Control mutants                             85% (17 of 20)      85% (17 of 20)
Lines, branches                             99.73%, 99.54%      99.73%, 99.54%
Bench simulation (rtl_simulation_s)         22.4 s              40.0 s
==========================================  ==================  ==================

The port skew figure of the report (port_skew_ns) is the largest over
every clock and mode: 32.0 ps of clk_orx in shift mode at SS, whose limit
there is 500 ps. The clk_core port registers in func mode read at most
15.2 ps (TT) against 44.4 ps. The bench passed 17 of 17 runs, phase_end and orx_stop among them, the
gatesim check 24 of 24, rtl 7 of 7, drc 3 of 3 (0 judged markers, 60,999
in the 17 rules that stock blocks break too), lvs 7 of 7, crossings 8 of
8, clocks 22 of 22, and the mutant check left the three control survivors
that the Lauenburg-DPD Verification Plan (section 5) explains. The
bench's simulation time, 22.4 s of the 40 s that sign-off allows the
runs together, was read on this machine; on run signoff14's machine the
same bench read 40.0 s.

4 Own checks
============

The seven own checks passed (``own checks: 7 passed, 0 failed``): SLVT
4.49% of cells, 55.68% starting and 57.30% final utilization, 94.55% of
the clk_core flip-flops gated, the clock table, the scan shift through all
ten chains (1,097 s), and the four-state reset check on the RTL and the
final netlist (531 samples, 0 errors each). The clock table read the ECO
stage's extraction, as in run signoff14, and gave its figures to the
tenth (COV 327.8 ps latest, 46.8 ps of skew). It does not hold the pin
and hold stages' nets; sign-off's clocks check extracts the final
database itself and passed.

The final database by clock region (``scripts/layout_regions.py`` on this
run's 6_final.odb):

.. figure:: layout_signoff16.png
   :width: 100%

   Run signoff16, final database, by clock region.

5 Record, views and release run
===============================

``signoff run signoff/dpd.toml --record --out build/signoff/record16`` on
this build (run record16, 18:36 to 18:56) ended ``SIGNOFF PASS dpd: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
and wrote runs/signoff.csv with this build's figures (commit 728a0a3).
``make views NUM_CORES=4`` (run views16, 18:36 to 19:02, runs/views16.rst)
wrote the hand-off views and read each back: every item passed, and
OpenSTA's slacks on the views equalled the sign-off run's in both modes at
SS, TT and FF. The clone was then moved to commit 728a0a3, which changes
only records and runs/signoff.csv, and ``signoff run signoff/dpd.toml
--release --out build/signoff/release16`` (run release16, 18:58 to 19:19)
ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6 Open
======

* Review rows I38 (the clock estimate before routing), I40 (hold repair
  at global routing that may break setup) and I43 (ECO stage sessions
  that load SS and FF together and read constraints before parasitics),
  and the placed cells against 50,000 (signoff/pending), stay open.
* Three control mutants survive, with the reasons in the verification
  plan.
