.. ---------------------------------------------------------------------------
.. signoff5.rst  make signoff from a clean clone, with the ECO clock step
.. ---------------------------------------------------------------------------

==============================================================
Run signoff5: make signoff from a clean clone, ECO clock step
==============================================================

This run is ``make signoff NUM_CORES=4 ROUTE_CORES=8`` in a fresh clone of
commit ab02868 with an empty build folder, on a machine of 15 cores and
47 GB with 16 GB of swap. Its flow files equal those of commit 177771f,
the commit of run signoff3, whose sign-off verdict was lost. It is the
first run of the whole flow, from synthesis to the sign-off verdict, with
the ECO stage's clock step and the hold round's +3 ps target.

Run signoff4 was the same call at commit 177771f in a clean clone on the
machine before. It was stopped by that machine's shutdown during the ECO
stage, after the clock step's detailed routing, so it has no final
database and no verdict. Every figure it printed up to that point (cell
count, placement, scan chains, CTS, global routing, the violations of each
detailed-routing iteration, the 11 clock-pin moves and the ECO routing's
violations) equalled this run's and signoff3's.

1 Stage times
=============

The stages' wall times on this machine were: synthesis 3 min, floorplan
and grid 2 min, placement 8 min, scan 1 min, tree 4 min, CTS 7 min, global
routing 13 min, detailed routing 71 min (8 threads: 4.8 min of pin access
and 65 min in all for the router, peak 42.9 GB), ECO 51 min (clock
selection 3 min; clock-pin moves with the detailed routing of 5 leaf nets
39 min, 30.3 min of it in the router with a peak of 46.2 GB; swaps 9 min),
finish and GDS 4 min. From the clean clone to the GDS took 2 h 43 min
(10:38 to 13:20), then the sign-off command with the own checks beside it
(section 6).

2 Placement, scan, tree and global routing
==========================================

Synthesis gave 132,839 cells. Placement left -25.0 ps on ideal clocks
(-27.1 ps before legalization). The scan stage formed the ten chains
with 37,127 um of chain wire (signoff2: 37.1 mm). CTS left setup +7.7 ps and hold +8.2 ps after 2,975
hold buffers. Global routing ended with no overflow and 979,383 um of
wire; on global-route parasitics setup read -88.0 ps and hold -17.1 ps,
and repair (55 buffers in 32 nets for slew, then setup and 516 hold
buffers) left +1.0 ps and +4.4 ps after legal placement. These figures
equal those that runs signoff2 and signoff4 printed.

3 Detailed routing
==================

Detailed routing on M2 to M7 ended with no violation after six
iterations, with 37,627, 4,856, 3,255, 101, 1 and 0 violations, as in
signoff2. The design has 1,418,282 vias.

4 ECO stage
===========

The clock step read 64.5 ps of clock-pin slew at TT at
u_cov.u_lane1.first_2_reg/CLK, and 11 pins over its 55 ps target. It
moved all 11, each within the setup and hold margins, as in signoff3
(runs/signoff3.rst, section 2), from the tool's report
(reports/eco_clock_apply.txt)::

    u_cov.u_lane1.first_2_reg/CLK            clk_cov_leaf399 -> clk_cov_leaf398  slew 64.5 ps  change -5.0 ps
    u_cov.u_lane1.u_mult_rr.sum[9]_reg/CLK   clk_cov_leaf399 -> clk_cov_leaf398  slew 64.2 ps  change -4.9 ps
    u_cov.u_lane1.u_mult_rr.sum[10]_reg/CLK  clk_cov_leaf399 -> clk_cov_leaf398  slew 64.1 ps  change -4.8 ps
    u_cov.u_lane1.u_mult_rr.carry[11]_reg/CLK  clk_cov_leaf399 -> clk_cov_leaf398  slew 64.0 ps  change -4.8 ps
    u_cov.u_lane1.u_mult_rr.sum[11]_reg/CLK  clk_cov_leaf399 -> clk_cov_leaf398  slew 63.5 ps  change -4.6 ps
    u_cov.u_lane0.conj_reg/CLK               clk_cov_leaf399 -> clk_cov_leaf398  slew 62.5 ps  change -4.2 ps
    u_cov.mem_wdata[4]_reg/CLK               clk_cov_leaf411 -> clk_cov_leaf432  slew 61.2 ps  change -10.6 ps  hold left 3.1 ps
    u_cov.u_lane1.rows_im[36]_reg/CLK        clk_cov_leaf411 -> clk_cov_leaf432  slew 61.2 ps  change -10.5 ps  hold left 16.2 ps
    u_cov.apb_macro_2[1]_reg/CLK             clk_cov_leaf411 -> clk_cov_leaf401  slew 60.2 ps  change +2.6 ps
    u_cov.load_first_reg/CLK                 clk_cov_leaf411 -> clk_cov_leaf401  slew 58.4 ps  change +3.4 ps
    u_cov.apb_pipe[1]_reg/CLK                clk_cov_leaf411 -> clk_cov_leaf401  slew 58.3 ps  change +3.4 ps
    11 of 11 moves applied; 5 leaf nets routed again

The detailed router on the five leaf nets ended with 25, 9, 9 and 0
violations. The swaps then gave (reports/eco_summary.txt)::

    routed   setup    -5.0 ps  TNS     -13.5 ps  hold     0.6 ps  TNS       0.0 ps
    eco      setup     3.4 ps  TNS       0.0 ps  hold     1.9 ps  TNS       0.0 ps
    6 cells swapped for setup, 0 for slew and 9 clock buffers for hold, between LVT and SLVT; 136240 nets keep their wires

These equal signoff3's figures. The hold round stopped at +1.9 ps with no
capture-side clock buffer left to swap, short of its +3 ps target.

The sign-off command's own timing (section 6) reads hold at FF as
+5.9 ps, on u_solver.vec0_ren_reg to the input ren_in of u_vec_0.u_rf.
The ECO stage's +1.9 ps is the worst of SS and FF loaded in one session
with scan_en free; this record gives both and takes the sign-off figure
as the block's.

5 Clock table
=============

The project's clock table (scripts/clock_table.tcl on the final database,
the ECO stage's extraction, SS, 5% late derate), from
reports/clock_table.txt, in ps:

========  ==========  ==============  =====  ========  ======  ====  =====  ======  =====
Region    Gate        Gate at (um)    Gate   Earliest  Latest  Skew  Flops  Macros  Share
========  ==========  ==============  =====  ========  ======  ====  =====  ======  =====
ACT_A     u_cg_act_a  138.67, 89.91   92.1   323.1     352.0   28.9  2,073  0       12.6%
ACT_B     u_cg_act_b  135.65, 89.91   91.4   317.9     342.1   24.2  2,073  0       12.6%
COV       u_cg_cov    129.17, 89.37   92.3   309.4     355.4   46.0  9,060  4       55.1%
SOLVE     u_cg_solve  142.13, 89.64   92.3   339.5     361.7   22.1  1,932  4       11.7%
CAP       u_cg_cap    125.93, 90.18   92.4   304.7     344.0   39.3  410    4       2.5%
CTRL      -           -               -      323.8     350.1   26.3  897    0       5.5%
clk_orx   -           -               -      185.3     243.1   57.8  156    2       -
========  ==========  ==============  =====  ========  ======  ====  =====  ======  =====

::

    FAIL  clk_core max insertion  361.7 ps (limit 350 ps)
    pass  clk_core skew over all sinks   57.0 ps (limit 80 ps), 16457 sinks
    pass  clk_orx  max insertion  243.1 ps (limit 350 ps)
    pass  clk_orx  skew over all sinks   57.8 ps (limit 80 ps), 158 sinks
    pass  clk_core gated share 94.55% (15548 of 16445 flip-flops, least 85%)

These equal signoff3's table. The insertion miss of 11.7 ps stands at the
same SOLVE leaf as in signoff2 (runs/signoff2.rst, section 6).

6 Sign-off run
==============

The sign-off command (signoff 1.6d, ``signoff run signoff/dpd.toml`` as
make calls it) took 51 minutes beside the own checks and ended::

    SIGNOFF OPEN dpd (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the clone because the clone has no
locked limits beside it; the committed signoff/dpd.limits.toml equals the
locked limits file byte for byte (compared with diff in the working
checkout). The tool's lines for the main figures were:

* slack, 42 of 42: setup/func/SS +3.401 ps (u_cov.mode_mv_reg to
  u_cov.u_lane1.u_mult_ri.sum[16]_reg/D); hold/func/SS +12.3 ps,
  hold/func/TT +10.6 ps, hold/func/FF +5.9 ps (u_solver.vec0_ren_reg to
  u_vec_0.u_rf/ren_in); shift the same for hold, setup +171.0 ps at SS.
* clocks, 22 of 22: ``slew/func/TT 54.932 ps (at most 60),
  u_ctrl.thresh[14]_reg/CLK; 0 of 16691 pins over``; port registers of
  clk_core within 17.3 ps of the mean at SS (limit 44.4 ps), clk_orx
  40.0 ps (limit 203.5 ps).
* electrical, 13 of 13: worst data slew 296.3 ps at SS (limit 320 ps), no
  pin over; every port buffered.
* drc, 3 of 3: 0 wires, vias or pins of the database missing from the
  GDS, 258 rules run on 107 of the die's 532 windows; 65,468 markers in 19
  rules that stock blocks break too, which the command does not judge.
* lvs 7 of 7, equiv 6 of 6, gatesim 24 of 24, routing 6 of 6 (0 router
  violations), crossings 8 of 8, mutants (100% and 70% control),
  coverage (lines 99.7%, branches 99.5%), bench 17 of 17 (4.000 cycles per
  sample, latency 23, update 45,844 cycles), goals 4 of 4.
* power, 5 of 5: 105.9 mW for the workload at the func clocks (macros
  52.2 mW, clock 13.2 mW, leakage 1.5 mW).
* ir, 2 of 2: ``drop/VDD 1.6023 % (at most 2), 11.2 mV at u_vec_1.u_rf``,
  ``drop/VSS 1.5271 % (at most 2), 10.7 mV``.
* record, 18 of 18 against runs/signoff.csv as run record2 wrote it from
  signoff2.
* rtl open on its 'tool:' pending row: ``501 of 17127 registers' next
  states differ from the RTL``, the figure of runs signoff1, record2,
  release1, record3 and rtl17; 64 RTL and 148 netlist registers without a
  partner.

A second sign-off run beside it, ``signoff run signoff/dpd.toml --record
--out build/signoff/record`` (run record5), ended SIGNOFF OPEN with 26
passed and rtl open on the same 501 of 17,127 registers, and wrote
runs/signoff.csv, which is committed with this record: it changes hold
from 0.601 to 5.936 ps, setup from 3.423 to 3.401 ps, power from 105.889
to 105.901 mW and wire length from 744,577 to 744,435 um.

7 Own checks
============

The project's own checks ran beside the sign-off command. Seven passed:
vt_share (SLVT 4.35%), utilization (55.44% starting), gated_share
(94.55%), scan_shift (all ten chains of 2,057, 2,055, 2,054, 2,055, 2,054,
2,055, 2,054, 2,055, 152 and 86 flops, 2,173 s), rtl_arrays (4,263 of 4,263
registers proved), reset_x_rtl and reset_x_gate (531 samples, 0 errors).
clock_table failed on the clk_core insertion of 361.7 ps. In the log of
the own checks one line of the clock table's CTRL stage list carries a
stray repeat of its last two columns; the report file
reports/clock_table.txt, which this record quotes, has the line once.

8 Open
======

* clk_core insertion 361.7 ps against 350 ps, unchanged since signoff2.
* The rtl check's 'tool:' row (501 of 17,127 registers).
* 135,328 placed cells against the specification's 50,000.
* Hold at FF is +5.9 ps at sign-off. The notes of the sign-off command's
  closing help report that a block's hold reads 4 to 6 ps worse in flat
  timing at a top than alone, so the margin covers that loss only just;
  doc/integration.rst, section 8, says so.
* The ECO stage's hold round stops at +1.9 ps in its own view with no
  capture-side clock buffer left to swap; hold buffers inserted in the
  same routing pass as the clock-pin moves were not tried.
