.. ---------------------------------------------------------------------------
.. signoff12.rst  make signoff of the area flow from a fresh clone
.. ---------------------------------------------------------------------------

==========================================================================
Run signoff12: the area flow from a fresh clone, with the record renewed
==========================================================================

Run signoff12 is ``make route`` in a fresh clone of commit b8215e9, beside
the locked limits, with an empty HOME and a plain build/ folder, then
``make signoff`` in the same clone, still at b8215e9 (the launcher's
fast-forward to the head of main found no newer commit), which went on
from the routed database, at NUM_CORES=4 and ROUTE_CORES=12. Commit b8215e9 adds to the area flow of
run signoff11 (commit bc77651): delay cells of the ECO stage's clock step
at the pin, judged by their own delay; one clock buffer for each macro,
fed from the nearest driver; setup repair with 15 ps of margin at global
routing; and the router at 12 threads. Make started at 00:50.

1 Stages to global routing
==========================

Synthesis, floorplan and placement equal run signoff11's: the synthesized
netlist and the placed database have the same MD5 sums as signoff11's
files in its own clone (127,974 cells, 22,548.8 um2 with macros, placement
WNS -97.9 ps). The stage figures are listed against runs signoff11 and
signoff10 (release 1.3) in the following table.

=======================================  ==============  ==============  ==============
Figure                                   signoff12       signoff11       signoff10
=======================================  ==============  ==============  ==============
Synthesized cells, without macros        127,974         127,974         132,684
Chip area with macros                    22,548.8 um2    22,548.8 um2    25,470.8 um2
Placement WNS, ideal clocks              -97.9 ps        -97.9 ps        -3.1 ps
CTS setup and hold after repair          +5.2, +11.6 ps  +5.2, +11.6 ps  +5.6, +10.1 ps
Hold cells at CTS                        2,513           2,540           3,509
Setup repair at global routing           +7.8 ps         +0.04 ps        not read
                                         (917 resized,   (449 resized,
                                         803 to SLVT)    369 to SLVT)
Global routing after repair              +2.0, +11.9 ps  -2.7, +11.9 ps  0.0, +12.0 ps
Hold cells at global routing             394             366             272
Global-route wire                        880,403 um      880,438 um      974,662 um
Overflow, M2 to M7                       0               0               0
=======================================  ==============  ==============  ==============

The tree stage hung each macro clock pin on the leaf whose driver stands
nearest the pin, with a buffer of its own (``macro pin u_cov_b0.u_ram/clk
on clk_cov_leaf409_macro_u_cov_b0_u_ram (its driver 19.9 um away)``), and
its balance read the same spread as signoff11's (latest sink 295.8 to
321.2 ps, 1,471 delay-chain buffers).

The clock table on global-route parasitics (``scripts/clock_table.tcl`` on
5_1_grt.odb, no SPEF, read while the router ran) gave::

    ACT_A    u_cg_act_a         131.49, 79.11         88.7    314.5    334.1    19.6   2073      0   12.5%
    ACT_B    u_cg_act_b         128.20, 78.84         88.4    315.0    333.1    18.1   2073      0   12.5%
    COV      u_cg_cov           121.72, 79.65         88.6    301.3    363.0    61.7   9140      4   55.3%
    SOLVE    u_cg_solve         134.68, 79.11         88.7    318.8    341.8    22.9   1932      4   11.7%
    CAP      u_cg_cap           118.48, 79.11         88.7    315.6    332.3    16.7    410      4    2.5%
    CTRL     -                  -                        -    308.2    326.5    18.3    897      0    5.4%
    clk_orx  -                  -                        -    248.0    313.7    65.7    156      2       -
    FAIL  clk_core max insertion  363.0 ps (limit 350 ps)
    pass  clk_core skew over all sinks   61.7 ps (limit 80 ps), 16537 sinks
    pass  clk_orx  max insertion  313.7 ps (limit 350 ps)
    pass  clk_orx  skew over all sinks   65.7 ps (limit 80 ps), 158 sinks

clk_orx improved (313.7 ps and 65.7 ps of skew against 325.9 and 77.9),
since the ORx write clock now hangs on a nearer leaf. clk_core did not:
the latest sink is still u_cov_b0's clock pin at 363.0 ps. Its path
is::

    clk_cov_root_buffer        BUFx24   125.0, 81.8    29.3 ps cell   8.4 ps wire
    clk_delay_buffer3          BUFx2    129.0, 109.9   27.1           0.2
    clk_cov_level3_buffer5     BUFx24   129.3, 109.9   29.0          50.5
    clk_cov_level2_buffer51    BUFx16f  155.8, 155.5   36.7           3.4
    clk_delay_buffer241, 242   BUFx2    155.8, 172.0   40.9           0.3
    clk_cov_leaf_buffer409_macro_u_cov_b0_u_ram  BUFx12f  155.8, 172.3  24.3  4.2

so the 50.5 ps lie on the level-3 edge above the macro's leaf, not on the
macro's own feed as runs/signoff11.rst read it, and the new choice of feed
left the figure as it was. Three delay-chain buffers (68.0 ps) stand on
this path, put in by the tree stage's balance on its own estimate of the
wires. A listing of every clock
pin over 335 ps on the same parasitics found 1,046, and 136 over 350 ps,
all in COV and most of them in ``u_cov.u_lane0`` (up to 360.4 ps at
``u_mult_ir.carry[13]_reg``), so the miss is a subtree's, not the
macro's.

2 Trial treem5: clock wires estimated with M5's resistance
===========================================================

The tree and CTS stages estimate clock wires with M6's resistance
(11.9 ohm/um), while vertical clock wires run on M5 (19.3 ohm/um) or M7.
Trial treem5 ran the tree, CTS and global-route stages of b8215e9 on
signoff12's scan database with ``set_wire_rc -clock -layer M5`` in both
tree scripts (NUM_CORES=3, in a scratch clone, beside the router). The
tree stage's balance target rose from 313.2 to 338.3 ps, with 1,635 delay-chain
buffers against 1,471; CTS read +5.1 and +11.5 ps with 2,674 hold cells.
Global routing read -37.4 ps of setup after repair (the setup step had reached +8.4 ps,
and hold repair with 138 cells and legalization followed), and the clock
table on its global-route parasitics::

    ACT_A    u_cg_act_a         131.49, 79.11         88.7    326.2    349.1    22.9   2073      0   12.5%
    ACT_B    u_cg_act_b         128.20, 78.84         88.4    320.7    338.9    18.2   2073      0   12.5%
    COV      u_cg_cov           121.72, 79.65         88.6    320.9    354.6    33.7   9140      4   55.3%
    SOLVE    u_cg_solve         134.68, 79.11         88.7    328.6    347.0    18.4   1932      4   11.7%
    CAP      u_cg_cap           118.48, 79.11         88.7    322.1    337.7    15.7    410      4    2.5%
    CTRL     -                  -                        -    324.6    340.7    16.0    897      0    5.4%

COV's skew halved (33.7 against 61.7 ps), but every region's range moved up by
10 to 20 ps and the latest sink stayed over 350 ps (354.6 ps), with more
chain and hold cells and worse setup. The change was not taken. The
latest leaves in both runs are COV's at the west (clk_cov_leaf_buffer191
at 29.6, 148.0 um, beside the capture macros), about 165 um from the
junction, which the north-west capture floorplan put there.

3 Detailed routing
==================

Detailed routing at 12 threads ran from 02:00 to 03:45 (1 h 37.7 min of the
router, 7.2 minutes of it in pin access, against 2 h 15.7 min at 8 threads
in run signoff11) and ended with no violation and no antenna violation.
Its violation counts after each iteration are listed in the following
table.

=========  ==========  ==========  =============  ==========
Iteration  signoff12   Minutes     signoff11      Minutes
=========  ==========  ==========  =============  ==========
0          42,411      31.4        42,378         38.9
1          6,247       32.5        6,163          46.0
2          4,664       22.1        4,243          33.3
3          118         10.6        124            15.8
4          0           1.0         1              1.5
5          -           -           0              0.1
=========  ==========  ==========  =============  ==========

The router ran at about 10 cores and peaked at 30.8 GB in its own log
(30.0 GB resident, sampled every 20 s), beside trial treem5 at 3 threads.

4 ECO stage
===========

The ECO stage began at 03:45. Its clock step moved 8 register clock pins
(all in clk_orx, the worst at 93.1 ps of slew at TT, u_orx_capture.index_q[0]_reg),
removed clk_orx_leaf_buffer6, and put in 72 BUFx2 cells on 54 hold
endpoints at FF (18 under 7 ps, 37 on the changed leaves under 27 ps), each
at its pin. Every endpoint's estimate ended over its target; the two read
address pins of u_vec_0 that signoff11's step made worse read::

    repaired u_vec_0.u_rf/raddr_in[0]    hold   4.11 ->  20.38 ps  setup  655.69 ->  618.15 ps (estimates)  1 cells  target 7.0
    repaired u_vec_0.u_rf/raddr_in[5]    hold   5.28 ->  22.35 ps  setup  656.36 ->  617.21 ps (estimates)  1 cells  target 7.0

The first routing round stopped on ``[ERROR DRT-1231] Pin
u_act_a.shadow\[2\]\[28\]_reg/SE does not have access point``, as in
runs signoff8 to signoff11, and the second, with that net's wires removed,
began at about 04:14 and ended clean at about 05:00 after four iterations
(161, 19, 17 and 0 violations, 34.1 minutes of the router, peak 31.1 GB in
its log): ``eco clock route: round 2 passed, 1 pins without access before
it``.

The repair step read, on its own extraction of the routed wires::

    routed   setup   -23.9 ps  TNS    -100.9 ps  hold     7.1 ps  TNS       0.0 ps
    eco      setup     2.1 ps  TNS       0.0 ps  hold     7.1 ps  TNS       0.0 ps
    8 cells swapped for setup, 0 for slew and 0 clock buffers for hold, between LVT and SLVT; 134829 nets keep their wires

The worst setup endpoints before the swaps were again the register
read-back select, ``u_ctrl.apb_ack_rdata[1]``, ``[3]``, ``[25]`` and
``[6]`` (-23.9 to -14.2 ps), against -40.2 ps in signoff11's extraction
without the 15 ps margin at global routing. The worst hold at FF was
+7.1 ps, u_cov.u_terms.yo_tap[0][7]_reg to yo_tap[0][14]_reg/SI.

5 Sign-off run
==============

``signoff run signoff/dpd.toml``, as make calls it (signoff 1.6d), ran
from 05:08 to 05:47 with the own checks beside it, and ended::

    SIGNOFF FAIL dpd (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed 6 of 18 figures, as expected, since runs/signoff.csv
holds release 1.3's figures (run record9) and the area flow moved them::

    fail cell_area_um2: 17365, recorded as 19946 (within 399)
    fail core_area_um2: 43336, recorded as 48803 (within 976)
    fail die_area_um2: 45189, recorded as 50767 (within 1.02e+03)
    fail power_mw: 104.13, recorded as 108.14 (within 2.16)
    fail synth_cells: 1.2797e+05, recorded as 1.3268e+05 (within 2.65e+03)
    fail wire_length_um: 6.6245e+05, recorded as 7.3931e+05 (within 1.48e+04)

Every other check passed, the lock check (3 of 3) against the locked limits
beside the clone included. The tool's lines for the main figures were:

* slack, 42 of 42: ``setup/func/SS: 0.002084 ns (at least 0),
  u_cov.mode_mv_reg/QN to u_cov.u_lane0.u_mult_rr.carry[24]_reg/D``; hold
  +28.4 ps at SS and +16.7 ps at TT, and ``hold/func/FF: 0.007071 ns (at
  least 0), u_cov.u_terms.yo_tap[0][7]_reg/QN to
  u_cov.u_terms.yo_tap[0][14]_reg/SI``; in shift, hold +7.017 ps at FF
  (scan_en to u_act_b.lane[1].u_lane.v_im[16]_reg/SE), setup +145.3 ps at SS.
* power, 5 of 5: 104.1 mW for the workload at the func clocks at TT:
  macros 52.2 mW, clock 15.9 mW, leakage 1.5 mW, and 34.5 mW in the other
  cells (release 1.3: 108.1 mW; 52.2, 15.5, 1.6 and 38.8 mW).
* placement, 4 of 4: 133,913 placed cells, 57.50% utilization of the
  253.962 by 170.640 um core (43,336 um2; die 45,189 um2).
* size, 2 of 2: 127,974 synthesized cells, 119,575 logic cells.
* clocks, 22 of 22: clock-pin slew 36.6 ps at TT (at most 60) at
  u_cov.u_lane0.rows_im[53]_reg/CLK, 0 of 16,771 pins over; clk_core port
  registers within 13.1 ps of the mean arrival (limit 44.4 ps).
* electrical, 13 of 13: worst data slew 314.4 ps at SS (limit 320 ps).
* ir, 2 of 2: ``drop/VDD 1.0826 % (at most 2), 7.58 mV at u_txref_a.u_ram``,
  ``drop/VSS 1.0049 %, 7.03 mV at clk_cov_level2_buffer50``.
* drc, 3 of 3: 258 rules on 94 of 468 windows, 0 judged markers; 59,756
  markers in 17 rules that stock blocks break too, not judged.
* rtl, 7 of 7 on the final netlist: 17,127 of 17,128 registers proved, 1 of
  52,139 compare points (u_solver.bank_rd_slot[3]) on 20,000 random
  cycles (64 random runs, 0 differences).
* lvs 7 of 7 (0 of 134,962 nets open), routing 6 of 6 (0 of 134,960
  signal nets open, 662,454 um of wire), parasitics, equiv, gatesim 24 of
  24, crossings, mutants (100%, and 70% of the control mutants with six
  survivors), coverage (lines 99.7%, branches 99.5%), bench 17 of 17,
  macros, corners, goals, sdc, constrained and exceptions.

6 Own checks
============

The project's seven own checks ran beside the sign-off command, and all
passed (``own checks: 7 passed, 0 failed``): vt_share (SLVT 4.28% of
cells), utilization (55.66% starting, 57.50% final), gated_share
(94.57%), clock_table, scan_shift (all ten chains of 2,067, 2,065, 2,064,
2,065, 2,064, 2,065, 2,064, 2,065, 152 and 86 flip-flops, 1,581 s),
reset_x_rtl and reset_x_gate (531 samples, 0 errors each). The clock table
on the final database, with the ECO stage's extraction, read::

    ACT_A    u_cg_act_a         131.49, 79.11         83.2    297.8    315.6    17.8   2073      0   12.5%
    ACT_B    u_cg_act_b         128.20, 78.84         83.0    296.0    315.1    19.2   2073      0   12.5%
    COV      u_cg_cov           121.72, 79.65         83.2    280.2    336.8    56.6   9140      4   55.3%
    SOLVE    u_cg_solve         134.68, 79.11         83.4    299.5    323.3    23.8   1932      4   11.7%
    CAP      u_cg_cap           118.48, 79.11         83.3    298.2    315.4    17.2    410      4    2.5%
    CTRL     -                  -                        -    290.2    313.0    22.7    897      0    5.4%
    clk_orx  -                  -                        -    211.6    276.1    64.5    156      2       -
    pass  clk_core max insertion  336.8 ps (limit 350 ps)
    pass  clk_core skew over all sinks   56.6 ps (limit 80 ps), 16537 sinks
    pass  clk_orx  max insertion  276.1 ps (limit 350 ps)
    pass  clk_orx  skew over all sinks   64.5 ps (limit 80 ps), 158 sinks

The latest sink is still u_cov_b0's clock pin, 26.2 ps below its figure on
global-route parasitics (15.6 ps in release 1.3), so the extracted table
meets the limit that the estimate before routing missed.

7 Record run
============

``signoff run signoff/dpd.toml --record --out build/signoff/record12`` in a
second clone of b8215e9 whose build/ links to this run's, started beside
the sign-off run at 05:08, was killed at 05:20 (exit 137) when the machine
ran out of memory: from 05:18 to 05:20 the samples read 0 GB free, with
both sign-off runs and the own checks' scan-shift simulation in memory.
The plain run and the own checks went on. The record run was started
again alone at 05:50. It ran from 05:50 to 06:21 and ended::

    SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote runs/signoff.csv (commit after this run's records), with the
figures of this build: cell area 17,364.7 um2, core 43,336.1 um2, die
45,189 um2, power 104.134 mW, setup +2.084 ps, hold +7.017 ps, 127,974
synthesized cells, 85,805 timed endpoints and 662,454 um of wire; the
bench figures, exceptions and periods are as before.

The final database by clock region is drawn below (run signoff12,
``scripts/layout_regions.py`` on its 6_final.odb).

.. figure:: layout_signoff12.png
   :width: 100%

   Run signoff12, final database, by clock region.

8 Open
======

* The record check failed on the moved figures, so this run is not
  signed off; the record is renewed from its build (section 7), and a
  ``make signoff`` in a fresh clone of the commit that holds the new
  record has not run yet. Release 1.3 stays the signed-off release.
* The clock table on global-route parasitics read 363.0 ps of clk_core
  insertion, over the 350 ps that the tree should meet before routing;
  only the extracted figure (336.8 ps) meets it. Review row I38.
* Placed cells: 133,913 against the specification's 50,000 (signoff/pending).
* ``make views`` and the release run did not run on this build.
