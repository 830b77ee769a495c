.. ---------------------------------------------------------------------------
.. signoff9.rst  ECO stage with data-side hold repair, record and sign-off
.. ---------------------------------------------------------------------------

===================================================================
Run signoff9: data-side hold repair, record file and sign-off
===================================================================

Run signoff9 continues run signoff8's clone (a clean clone of commit
d3bff2d, beside the locked limits, with an empty HOME and a plain build/
folder; runs/signoff8.rst). The clone was brought to three later commits
in turn, with no local change, and make was started in it each time with
the same environment (NUM_CORES=4, ROUTE_CORES=8):

1. Commit be9ce3c (data-side hold repair in the ECO stage's clock step),
   ``make gds``, 09:36 to 10:49. Make kept synthesis to detailed routing
   on their content stamps, which are equal between d3bff2d and be9ce3c,
   and reran the ECO, finish and GDS stages.
2. The same build, ``signoff run signoff/dpd.toml --record`` (run
   record9), 10:49 to 11:20, which wrote runs/signoff.csv.
3. Commit 98f1943, the release commit, which holds that record file and
   signoff/pending without the rows that run record9 reported as no longer
   failing. ``make signoff`` there (run signoff9 proper) rebuilt nothing
   and ran the sign-off command and the own checks, from 11:20, with
   ``signoff run --release`` (run release9) and ``make views`` (run
   views9) beside it.

The stages from synthesis to detailed routing are therefore those of run
signoff8 (runs/signoff8.rst, sections 1 to 3), made at d3bff2d from inputs
whose content is unchanged at 98f1943. A fresh clone of 98f1943 taken
through every stage was not run (about 5.5 hours on this machine).

1 ECO stage
===========

The clock step chose signoff8's 13 clock-pin moves and removed
clk_orx_leaf_buffer7. Its second session then read, on the extraction of
the routed wires at FF with scan_en free, 21 endpoints under the 7 ps
target and put one BUFx2_ASAP7_75t_L ahead of each
(build/dpd/reports/eco_clock_apply.txt). The detailed placer moved the 21
cells by 10.8 um at most, with every other cell locked (total
displacement 34.1 um), and 50 nets went to the routing session. The
figures after the cells are estimates with no wires on the changed nets
(runs/hold2.rst); those of the first endpoints were::

    repaired u_cov.u_lane0.u_mult_ir.sum[10]_reg/SI   hold  -1.79 ->   9.70 ps  setup  750.87 ->  732.50 ps  1 cells
    repaired u_cov.u_terms.lane0_a_re[10]_reg/SI      hold   2.88 ->  14.32 ps  setup  742.49 ->  723.01 ps  1 cells
    repaired u_vec_0.u_rf/raddr_in[2]                 hold   3.77 ->  10.18 ps  setup  610.70 ->  591.74 ps  1 cells
    repaired u_basis_regen.u_poly_b.s6_radicand[9]_reg/SI  hold   5.05 -> -14.56 ps  setup  295.61 ->  310.30 ps  1 cells

The last line is the case of runs/hold2.rst: the estimate loses the old
net's wire to the pin, and the cell-gain rule of be9ce3c stopped at one
cell there.

The routing session stopped in its first round on signoff8's DRT-1231
pin (u_cov.u_terms.yo_tap[0][6]_reg/SE, 16 minutes), and the second round,
with net16081 unrouted, ended clean: 98, 18, 23 and 0 violations after
the router's iterations, 39 minutes, peak 31.8 GB in the router's log and
32.6 GB as the process high-water mark sampled every 20 s. The session's
checks passed (``eco clock: 50 nets routed again, and 1 more for pins
without access``). The repair step then read, on its own extraction of
the routed wires::

    routed   setup    -8.5 ps  TNS     -23.3 ps  hold     2.8 ps  TNS       0.0 ps
    eco      setup     2.0 ps  TNS       0.0 ps  hold     2.8 ps  TNS       0.0 ps
    38 cells swapped for setup, 0 for slew and 0 clock buffers for hold, between LVT and SLVT; 136662 nets keep their wires

The worst hold endpoint after routing is not one of the 21. It is the
scan shift path u_cov.u_lane0.u_mult_rr.carry[23]_reg/QN to
carry[24]_reg/SI, which read 19.85 ps at FF before the stage (run hold1,
OpenSTA on the routed database with the clock step's extraction) and
2.83 ps after the clock routing (the same on 5_3_clock.odb with the repair
step's extraction). Seven registers moved off clk_cov_leaf394, whose wire
was then routed shorter: the launch register, which stayed on that leaf,
is clocked 11.5 ps earlier (174.1 against 185.6 ps, its pin's wire delay
2.2 against 13.7 ps) with 3.7 ps less clock-to-output, and the capture
register's leaf393, which took six of the seven, 1.4 ps later. The clock
step judges a move by the moved register's own arrival change only, and
chooses the hold endpoints before the moves, so neither side saw it
(doc/design_review.rst, row I30).

The stage took 70 minutes (09:36 to 10:46: select and apply 6, routing
round one 16, round two 39, repair 9), finish and GDS 3.

2 Record run
============

``signoff run signoff/dpd.toml --record`` (run record9, signoff 1.6d) on
that build, with the pending rows of signoff8, ended::

    SIGNOFF FAIL dpd (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both failures were the rows of signoff/pending that no longer failed:
``fail pending/hold/*/FF: nothing fails under the pending row
dpd:slack:hold/*/FF: remove the row``, and the same for
dpd:record:power_mw and dpd:record:excepted_endpoints. Every other item
passed. The run wrote runs/signoff.csv with its 16 figures (among them
power 108.145 mW, excepted endpoints 4,982, setup 0.002004 ns and hold
0.002826 ns). Commit 98f1943 holds that file and removes the three rows;
the row on the placed cell count (135,750) stays.

3 Sign-off run
==============

``make signoff`` at commit 98f1943 (signoff 1.6d, ``signoff run
signoff/dpd.toml`` as make calls it, with the own checks beside it) ran
from 11:20 to 12:13, rebuilt no stage, and ended::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed (2 of 2) against the locked limits beside the clone.
The tool's lines for the main figures were:

* slack, 42 of 42: ``setup/func/SS: 0.002004 ns (at least 0),
  u_cov.mode_mv_reg/QN to u_cov.u_lane0.u_mult_rr.sum[25]_reg/D``; hold
  +19.2 ps at SS (u_act_a.shadow[2][29]_reg to shadow[3][13]_reg/SI),
  +12.5 ps at TT and ``hold/func/FF: 0.002826 ns (at least 0),
  u_cov.u_lane0.u_mult_rr.carry[23]_reg/QN to
  u_cov.u_lane0.u_mult_rr.carry[24]_reg/SI``, and the same hold figures in shift
  (section 1 gives the cause of the FF figure).
* record, 18 of 18 against the file of run record9, power
  ``108.15, recorded as 108.14 (within 2.16)``.
* rtl, 7 of 7 on the final netlist: 1 of 52,139 compare points
  (u_solver.bank_rd_slot[3]) rests on 20,000 random cycles.
* clocks, 22 of 22: clock-pin slew 53.969 ps at TT (at most 60) at
  u_solver.diag_value[22]_reg/CLK, 0 of 16,727 pins over; clk_core port
  registers within 9.7 ps of the mean arrival at SS (limit 44.4 ps).
* electrical, 13 of 13: worst data slew 301.6 ps at SS (limit 320 ps).
* ir, 2 of 2: ``drop/VDD 1.628 % (at most 2), 11.4 mV at
  clk_cov_level3_buffer6``, ``drop/VSS 1.5274 %, 10.7 mV at u_vec_1.u_rf``.
* drc, 3 of 3: 0 wires, vias or pins of the database missing from the
  GDS, 0 cells differing, 258 rules on 107 of 532 windows; 65,511 markers
  in 18 rules that stock blocks break too, not judged.
* power, 5 of 5: 108.1 mW for the workload at the func clocks (macros
  52.2 mW, clock 15.5 mW, leakage 1.6 mW).
* lvs 7 of 7 (0 of 136,795 nets open), routing 6 of 6 (0 of 136,793
  signal nets open), parasitics 3 of 3, equiv 6 of 6, gatesim 24 of 24,
  crossings 8 of 8, mutants (100% and 70% control), coverage (lines 99.7%,
  branches 99.5%), bench 17 of 17 (4.000 cycles per sample, latency 23,
  update 45,844 cycles), placement 4 of 4 (135,750 placed cells, 56.37%
  utilization), size (132,684 synthesized cells), goals 4 of 4, sdc 22 of
  22, constrained 19 of 19 and exceptions 3 of 3.

4 Own checks
============

The project's seven own checks ran beside the sign-off command, and all
passed (``own checks: 7 passed, 0 failed``): vt_share (SLVT 6.76% of
cells), utilization (55.43% starting), gated_share (94.56%), clock_table,
scan_shift (all ten chains of 2,062, 2,059, 2,059, 2,059, 2,059, 2,059,
2,059, 2,059, 152 and 86 flip-flops, 2,770 s), reset_x_rtl and
reset_x_gate (531 samples, 0 errors each). The clock table on the final
database, with the ECO stage's extraction, read::

    ACT_A    u_cg_act_a  138.89, 89.91   83.9    289.1    313.5    24.4   2073      0   12.6%
    ACT_B    u_cg_act_b  135.86, 89.91   83.7    285.0    306.8    21.8   2073      0   12.6%
    COV      u_cg_cov    129.17, 89.91   83.8    283.8    324.7    40.9   9096      4   55.2%
    SOLVE    u_cg_solve  142.13, 89.91   84.1    292.0    317.5    25.4   1932      4   11.7%
    CAP      u_cg_cap    125.93, 90.18   83.9    283.4    308.0    24.5    410      4    2.5%
    CTRL     -           -                  -    282.5    311.6    29.1    897      0    5.4%
    clk_orx  -           -                  -    177.2    229.4    52.3    156      2       -
    pass  clk_core max insertion  324.7 ps (limit 350 ps)
    pass  clk_core skew over all sinks   42.2 ps (limit 80 ps), 16493 sinks
    pass  clk_orx  max insertion  229.4 ps (limit 350 ps)
    pass  clk_orx  skew over all sinks   52.3 ps (limit 80 ps), 158 sinks
    pass  clk_core gated share 94.56% (15584 of 16481 flip-flops, least 85%)

Against signoff8 only CTRL changed: the clock moves of
u_ctrl.thresh[12] and thresh[22] brought its earliest sink from 284.4 to
282.5 ps, and the skew over all sinks from 41.3 to 42.2 ps.

5 Release run and views
=======================

``signoff run signoff/dpd.toml --release --out build/signoff/release``
(run release9) ran on the same build from 11:21, beside the sign-off run,
and ended at 12:13 with the same verdict::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` (run views9) ran from 11:24 to 12:23 on the sign-off run's
parasitics, beside the two sign-off runs, and every view was read back
(44 pass lines, no FAIL, in build/dpd/views/readback.txt): the GDS in
KLayout (extent 273.294 x 185.760 um, the four macro cells without
layout), the LEF abstract (277 signal pins on the edges, VDD and VSS on
M9 with 25 shapes each), the netlist with supplies (317,977 instances,
every supply pin on VDD or VSS), the twelve timing models (dpd_func_SS:
423 arcs, dpd_shift_SS: 449, 0 pins missing or extra against the
abstract) and, in OpenSTA, the netlist with each corner's SPEF and each
mode's SDC, whose worst slack equalled the sign-off run's to 0.01 ps in
both modes at SS, TT and FF: func setup +2.00, +212.61 and +301.27 ps,
hold +19.25, +12.45 and +2.83 ps. These are the views of release 1.2.

6 Open
======

* Hold at FF is +2.8 ps, under the 6 ps of review row I23; the cause is in
  section 1 and in doc/design_review.rst, row I30.
* 135,750 placed cells against the specification's 50,000.
* No fresh clone of 98f1943 has been taken through every stage; the
  stages up to detailed routing are signoff8's, at d3bff2d.
