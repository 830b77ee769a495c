.. ---------------------------------------------------------------------------
.. signoff10.rst  make signoff from a fresh clone of commit 6ddd969
.. ---------------------------------------------------------------------------

===================================================================
Run signoff10: every stage from a fresh clone, and sign-off
===================================================================

Run signoff10 is one ``make signoff`` (NUM_CORES=4, ROUTE_CORES=8) in a
fresh clone of commit 6ddd969, beside the locked limits, with an empty
HOME (``env -i``, PATH, HOME and PYTHON_EXE only) and a plain build/
folder. Make built every stage, synthesis to GDS, and then ran the
sign-off command and the own checks, from 14:26 to 17:40. ``signoff run
--release`` (run release10) and ``make views`` (run views10) ran beside
the sign-off command on the same build. Commit 6ddd969 holds the ECO
clock step of commits 5fa2411 and 92f0ad6 (raised hold targets on the
leaves that clock moves change), runs/signoff.csv of run record9 and
signoff/pending with the one row on the placed cell count.

1 Stages to detailed routing
============================

Synthesis to the placed database took 13 minutes (14:26 to 14:39), scan 1,
tree 3, CTS 5, global routing 10 and detailed routing 58 (14:58 to
15:57). Every stage figure up to detailed routing equals run signoff8's
(runs/signoff8.rst, section 1): 132,684 synthesized cells, setup +5.6 ps
and hold +10.1 ps after CTS with 3,509 hold buffers, setup 0.0 ps and hold
+12.0 ps after global routing with 272 more, 974,662 um of global-route
wire. The synthesized netlist and the databases after placement, CTS,
global routing and detailed routing have the same MD5 sums as signoff8's
files in its own clone, so the stages repeat exactly at these thread
counts.

Detailed routing at 8 threads left 37,595, 4,950, 3,570, 103, 1 and 0
violations after its six iterations, in 52.9 minutes of the router, with a
peak of 31.8 GB in the router's log and 32.5 GB as the process high-water
mark sampled every 20 s. It ran alone this time, and took 58 minutes
against signoff8's 102 beside run vias1.

2 ECO stage
===========

The stage ran from 15:57 to 16:44 (select and apply 4 minutes, routing
round one 10, round two 27, repair 6), and finish and GDS took 3.

* The clock step chose signoff8's 13 clock-pin moves and removed
  clk_orx_leaf_buffer7, whose every register it moved. Its second session
  read, on the extraction of the routed wires at FF with scan_en free,
  ``104 hold endpoints at FF: 21 under 7.0 ps, and 83 on changed leaves
  under 27.0 ps`` (90 registers on 8 changed leaves) and put in 137
  BUFx2_ASAP7_75t_L cells; the detailed placer moved them by 11.0 um at
  most, with every other cell locked.
* The routing session's first round stopped on DRT-1231 at
  u_cov.u_terms.yo_tap[0][6]_reg/SE, as in signoffs 8 and 9; the second,
  with the wires of net16081 removed, ended clean (187, 38, 29 and 0
  violations, 21.6 minutes of the router, peak 31.5 GB in its log and
  32.3 GB sampled): ``eco clock: 246 nets routed again, and 1 more for
  pins without access``.
* The repair step read, on its own extraction of the routed wires::

    routed   setup   -11.4 ps  TNS     -61.3 ps  hold     6.5 ps  TNS       0.0 ps
    eco      setup     2.4 ps  TNS       0.0 ps  hold     6.5 ps  TNS       0.0 ps
    29 cells swapped for setup, 0 for slew and 0 clock buffers for hold, between LVT and SLVT; 136778 nets keep their wires

These are the figures of run hold4 (runs/hold4.rst), which ran the same
sessions by hand on signoff8's routed database; the ECO stage's database
and the final netlist have the same MD5 sums as hold4's.

3 Sign-off run
==============

``signoff run signoff/dpd.toml``, as make calls it (signoff 1.6d), ran
from 16:45 to 17:40 with the own checks beside it, and ended::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed (2 of 2) against the locked limits beside the clone,
and the record check 18 of 18 against the file of run record9. The tool's
lines for the main figures were:

* slack, 42 of 42: ``setup/func/SS: 0.002433 ns (at least 0),
  u_cov.mode_mv_reg/QN to u_cov.u_lane0.u_mult_rr.sum[22]_reg/D``; hold
  +19.2 ps at SS and +13.2 ps at TT (u_act_a.shadow[2][29]_reg to
  shadow[3][13]_reg/SI) and ``hold/func/FF: 0.006515 ns (at least 0),
  u_solver.vec1_raddr[1]_reg/QN to u_vec_1.u_rf/raddr_in[1]``; the same
  hold figures in shift.
* record, 18 of 18; power 108.147 mW against the recorded 108.145 mW.
* rtl, 7 of 7 on the final netlist: 1 of 52,139 compare points
  (u_solver.bank_rd_slot[3]) rests on 20,000 random cycles (64 random runs,
  0 differences).
* clocks, 22 of 22: clock-pin slew 53.969 ps at TT (at most 60) at
  u_solver.diag_value[22]_reg/CLK, 0 of 16,727 pins over; clk_core port
  registers within 9.7 ps of the mean arrival at SS (limit 44.4 ps).
* electrical, 13 of 13: worst data slew 301.6 ps at SS (limit 320 ps).
* ir, 2 of 2: ``drop/VDD 1.6034 % (at most 2), 11.2 mV at u_vec_1.u_rf``,
  ``drop/VSS 1.5274 %, 10.7 mV at u_vec_1.u_rf``.
* drc, 3 of 3: 258 rules on 107 of 532 windows, 0 judged markers; 65,513
  markers in 18 rules that stock blocks break too, not judged.
* power, 5 of 5: 108.1 mW for the workload at the func clocks (macros
  52.2 mW, clock 15.5 mW, leakage 1.6 mW).
* lvs 7 of 7 (0 of 136,911 nets open), routing 6 of 6 (0 of 136,909
  signal nets open), parasitics 3 of 3, equiv 6 of 6, gatesim 24 of 24,
  crossings 8 of 8, mutants (100%, and 70% of the control mutants with
  six survivors), coverage (lines 99.7%, branches 99.5%),
  bench 17 of 17 (4.000 cycles per sample, latency 23, update 45,844
  cycles), placement 4 of 4 (135,866 placed cells, 56.39% utilization),
  size (132,684 synthesized cells), goals, sdc, constrained and
  exceptions.

4 Own checks
============

The project's seven own checks ran beside the sign-off command, and all
passed (``own checks: 7 passed, 0 failed``): vt_share (SLVT 6.75% of
cells), utilization (55.43% starting), gated_share (94.56%), clock_table,
scan_shift (all ten chains of 2,062, 2,059, 2,059, 2,059, 2,059, 2,059,
2,059, 2,059, 152 and 86 flip-flops, 1,775 s), reset_x_rtl and
reset_x_gate (531 samples, 0 errors each). The clock table on the final
database, with the ECO stage's extraction, read::

    ACT_A    u_cg_act_a  138.89, 89.91   83.9    289.1    313.5    24.4   2073      0   12.6%
    ACT_B    u_cg_act_b  135.86, 89.91   83.7    285.0    306.8    21.8   2073      0   12.6%
    COV      u_cg_cov    129.17, 89.91   83.8    283.8    324.7    40.9   9096      4   55.2%
    SOLVE    u_cg_solve  142.13, 89.91   84.1    292.0    317.5    25.4   1932      4   11.7%
    CAP      u_cg_cap    125.93, 90.18   83.9    283.4    308.0    24.5    410      4    2.5%
    CTRL     -           -                  -    284.3    311.4    27.1    897      0    5.4%
    clk_orx  -           -                  -    177.2    229.8    52.6    156      2       -
    pass  clk_core max insertion  324.7 ps (limit 350 ps)
    pass  clk_core skew over all sinks   41.2 ps (limit 80 ps), 16493 sinks
    pass  clk_orx  max insertion  229.8 ps (limit 350 ps)
    pass  clk_orx  skew over all sinks   52.6 ps (limit 80 ps), 158 sinks
    pass  clk_core gated share 94.56% (15584 of 16481 flip-flops, least 85%)

5 Release run and views
=======================

``signoff run signoff/dpd.toml --release --out build/signoff/release``
(run release10) ran on the same build from 16:48, beside the sign-off
run, and ended with the same verdict::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` (run views10) ran from 16:49 to 17:28 on the sign-off run's
parasitics, beside the two sign-off runs, and ended with status 0; every
view was read back (44 pass lines, no FAIL, in build/dpd/views/readback.txt):
the GDS in KLayout (extent 273.294 x 185.760 um), the LEF abstract (277
signal pins on the edges, VDD and VSS on M9 with 25 shapes each), the
netlist with supplies (318,103 instances, every supply pin on VDD or
VSS), the twelve timing models (dpd_func_*: 423 arcs, dpd_shift_*: 449,
0 pins missing or extra against the abstract) and, in OpenSTA, the
netlist with each corner's SPEF and each mode's SDC, whose worst slack
equalled the sign-off run's to 0.01 ps in both modes at SS, TT and FF:
func setup +2.43, +213.05 and +301.90 ps, hold +19.24, +13.15 and
+6.52 ps. These are the views of release 1.3.

6 Open
======

* Placed cells: 135,866 in this run against the specification's 50,000.
  The row in signoff/pending gives run record9's 135,750; the sign-off
  command does not judge the count.
* The outline is still derived from the synthesized area, 8 um2 below the
  step at which the core grows by a site (README, Status).
