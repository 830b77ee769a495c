.. ---------------------------------------------------------------------------
.. signoff8.rst  make signoff with the tree repeaters
.. ---------------------------------------------------------------------------

====================================================
Run signoff8: make signoff with the tree repeaters
====================================================

Run signoff8 is ``make signoff`` (NUM_CORES=4, ROUTE_CORES=8) in a clean
clone of commit d3bff2d beside the locked limits, with an empty HOME and a
plain build/ folder, started at 02:01. It holds every flow change made
after run signoff5: the synthesis that keeps register names (runs rtl18
to rtl22), the all-SLVT clk_core tree with ICGx2 gates (shared1, treevt),
no long-wire repair in the CTS stage, tree repeaters on edges over 100 um
(repeat1), hold repair with 12 ps of margin, M1-M2 rail vias 288 nm apart
and the ECO clock step's routing in a session of its own (routemem).

The ECO stage's clock step failed twice (section 4), each time on a fault
of that step. Each time the clone was brought to the commit that fixed it
(ed608fc, then c3c83e5, both changing only the ECO stage's clock step),
and ``make signoff`` was started again in it, at 05:01 and at 06:12; make
reran the ECO stage and everything after it, and kept synthesis to
detailed routing on their content stamps.

1 Stages
========

The stage figures are listed in the following table beside signoff7's,
from the stages' logs and reports.

============================================  ================  ================
Figure                                        signoff7          signoff8
============================================  ================  ================
Synthesized cells, flops, SLVT                132,694, 16,727,  132,694, 16,727,
                                              10.4%             10.4%
Core                                          268.974 x         268.974 x
                                              181.440 um        181.440 um
Placement, clk_core WNS (ideal clocks)        -3.1 ps           -3.1 ps
Tree: balance target, latest sink             320.3, 328.5 ps   310.8, 320.0 ps
Tree: repeaters, delay buffers                1, 1,574          10, 1,188
CTS: setup, hold, hold buffers                +5.5, +10.4 ps,   +5.6, +10.1 ps,
                                              3,651             3,509
Global route, raw: setup, hold                -150.1, -80.6 ps  -116.8, +0.5 ps
Global route, repaired: setup, hold           -70.8, -9.8 ps    0.0, +12.0 ps
Global route: hold buffers, wire              131, 978,319 um   272, 974,662 um
============================================  ================  ================

Up to global routing every figure equals run repeat1's, which ran the same
stages on signoff7's scan database.

2 Detailed routing
==================

Detailed routing at 8 threads ran from 02:46 to 04:28 (the router 92.7
minutes, beside run vias1's sign-off checks for its first 30 minutes).
Its violations by iteration and its memory, from the router's log, are
listed below.

==========================================  ================  ================
Figure                                      signoff7          signoff8
==========================================  ================  ================
Violations after iterations 0, 1, 2         38,097, 4,968,    37,595, 4,950,
                                            3,462             3,570
Violations after iterations 3, 4, 5         101, 4, 0         103, 1, 0
Memory at 30% of iteration 0                20.3 GB           20.3 GB
Peak of the stage (router's log)            32.3 GB           31.9 GB
==========================================  ================  ================

3 Clock table of the routed database
====================================

The routed database was extracted by hand with the ECO stage's commands
(OpenRCX, the platform's rules) while the ECO stage ran, and the project's
clock table (scripts/clock_table.tcl, SS, 5% late derate) read on it::

    ACT_A    u_cg_act_a   83.9    289.1    313.5    24.4   2073      0   12.6%
    ACT_B    u_cg_act_b   83.7    285.0    306.8    21.8   2073      0   12.6%
    COV      u_cg_cov     83.8    283.8    324.7    40.9   9096      4   55.2%
    SOLVE    u_cg_solve   84.1    292.0    317.5    25.4   1932      4   11.7%
    CAP      u_cg_cap     83.9    283.4    308.0    24.5    410      4    2.5%
    CTRL     -               -    289.2    309.1    20.0    897      0    5.4%
    clk_orx  -               -    177.1    230.7    53.6    156      2       -
    pass  clk_core max insertion  324.7 ps (limit 350 ps)
    pass  clk_core skew over all sinks   41.3 ps (limit 80 ps), 16493 sinks

Against signoff7's routed database (349.1 ps and 54.9 ps) the repeaters
took 24.4 ps off the insertion and 13.6 ps off the skew.

4 ECO stage
===========

The clock step moved 13 register clock pins over its 55 ps slew target at
TT to nearer leaves (8 leaf nets to route again). Its routing session then
stopped 8 minutes into the router's first iteration with::

    [ERROR DRT-1231] Pin u_cov.u_terms.yo_tap\[0\]\[6\]_reg/SE does not have access point

The pin is on net16081 (the scan enable of 52 flip-flops), which no move
touched, and the flip-flop lies about 13 um from the nearest moved leaf.
The sign-off command's notes on closing report the same stop on untouched
nets in an ECO routing on a routed block, cured by removing those nets'
wires too and routing again. Commit ed608fc does that: the routing session
runs again from the moved database, with the wires of each net that an
earlier round's DRT-1231 named removed, for up to six rounds
(flow/scripts/eco_clock_route.sh). The router's memory in the stopped
round peaked at 32.0 GB (process high-water mark sampled every 20 s),
against 46.2 GB in signoff5's ECO routing with dense rail vias.

With that fix the second round routed clean: the router's first iteration
left 64 violations, and 0 remained after the fourth, in 36 minutes (peak
31.6 GB in the router's log). The session's own check then stopped the
stage: ``eco clock: clk_orx_leaf7 has no wires after routing``. The four
registers of clk_orx_leaf7, at 69.6 to 72.1 ps of clock-pin slew at TT
(over the sign-off limit of 60 ps), had all moved to clk_orx_leaf6 and
clk_orx_leaf13, and the leaf buffer was left driving nothing. Commit
c3c83e5 removes a leaf buffer that has lost every register, with its net,
and routes the net above it (clknet_4_11_0_clk_orx) again instead.

After commit c3c83e5 the stage ran again from its start at 06:12. The
clock step chose the same 13 moves and removed clk_orx_leaf_buffer7
(8 nets to route again). Its routing stopped in the first round on the
same DRT-1231 pin, and the second round, with net16081 unrouted, ended
clean (64, 9, 13 and 0 violations after the router's iterations, 37
minutes, peak 31.9 GB in the router's log); the session's checks passed
(``eco clock: 8 nets routed again, and 1 more for pins without access``).
The repair step then read, on its own extraction of the routed wires::

    routed   setup    -8.5 ps  TNS     -23.4 ps  hold    -1.8 ps  TNS      -1.8 ps
    eco      setup     2.0 ps  TNS       0.0 ps  hold    -1.8 ps  TNS      -1.8 ps
    38 cells swapped for setup, 0 for slew and 0 clock buffers for hold, between LVT and SLVT; 136641 nets keep their wires

The hold figure is the FF corner with scan_en free: the path is the scan
shift path from u_cov.u_lane1.shift_2_reg to the SI pin of
u_cov.u_lane0.u_mult_ir.sum[10]_reg, whose capture clock arrives 39.9 ps
after the launch clock (169.0 against 208.9 ps, 11.8 ps of it given back
as reconvergence pessimism). The hold round swaps capture-side LVT clock
buffers to SLVT, and the whole clk_core tree is SLVT, so it had no
candidate. The stage ended at 07:33, and finish and GDS at 07:36.

5 Stage times
=============

Synthesis to the placed database took 15 minutes (02:01 to 02:16), scan 2,
tree 5, CTS 7, global routing 16 and detailed routing 102 (02:46 to
04:28). The ECO stage took 3 h 2 min over its three starts: 31 minutes to
the first DRT-1231 stop, 70 minutes to the stop on the emptied leaf, and 81
minutes for the start that ended (select and apply 12, routing round one
14, round two 44, repair 11).

6 Sign-off run
==============

The sign-off command (signoff 1.6d, ``signoff run signoff/dpd.toml`` as
make calls it) ran from 07:36 to 08:34 beside the own checks, the release
run (section 8) and ``make views``, and ended::

    SIGNOFF FAIL dpd (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed (2 of 2) against the locked limits beside the clone.
The tool's lines for the main figures were:

* slack, 40 of 42: setup/func/SS +2.012 ps (u_cov.mode_mv_reg to
  u_cov.u_lane0.u_mult_rr.sum[25]_reg/D); hold +10.8 ps at SS, +4.3 ps at
  TT and ``fail hold/func/FF: -0.001787 ns (at least 0),
  u_cov.u_lane1.shift_2_reg/QN to u_cov.u_lane0.u_mult_ir.sum[10]_reg/SI;
  1 of 34306 endpoints miss``, the same endpoint failing hold/shift/FF
  (1 of 51,023). It is the path that the ECO stage left at -1.8 ps
  (section 4).
* record, 16 of 18 against runs/signoff.csv of run record5 (signoff5):
  ``fail excepted_endpoints: 4982, recorded as 4986 (within 0.02)`` and
  ``fail power_mw: 108.14, recorded as 105.9 (within 2.12)``. The clock
  network draws 15.5 mW against signoff5's 13.2 mW (SLVT tree, repeaters
  and delay chains), and leakage is 1.58 mW against 1.5 mW.
* rtl, 7 of 7 on the final netlist of the new synthesis: the one
  undecided point, u_solver.bank_rd_slot[3], rests on 20,000 random
  cycles (``1 of 52139 compare points``).
* clocks, 22 of 22: clock-pin slew 53.969 ps at TT (at most 60) at
  u_solver.diag_value[22]_reg/CLK, 0 of 16,727 pins over; clk_core port
  registers within 9.8 ps of the mean arrival at SS (limit 44.4 ps), mean
  arrival 277.4 ps for clk_core, 187.6 ps for clk_orx and 91.3 ps for pclk.
* electrical, 13 of 13: worst data slew 301.6 ps at SS (limit 320 ps).
* ir, 2 of 2: ``drop/VDD 1.628 % (at most 2), 11.4 mV at
  clk_cov_level3_buffer6``, ``drop/VSS 1.5274 %, 10.7 mV at u_vec_1.u_rf``.
* drc, 3 of 3: 0 wires, vias or pins of the database missing from the
  GDS, 258 rules on 107 of 532 windows; 65,510 markers in 18 rules that
  stock blocks break too, not judged.
* power, 5 of 5: 108.1 mW for the workload at the func clocks (macros
  52.2 mW, clock 15.5 mW, leakage 1.6 mW).
* lvs 7 of 7 (0 of 136,774 nets open), equiv 6 of 6, gatesim 24 of 24,
  routing 6 of 6, crossings 8 of 8, mutants (100% and 70% control),
  coverage (lines 99.7%, branches 99.5%), bench 17 of 17 (4.000 cycles per
  sample, latency 23, update 45,844 cycles), placement 4 of 4 (135,729
  placed cells, 56.37% utilization), size (132,684 synthesized cells),
  goals 4 of 4, sdc, constrained and exceptions.

7 Own checks
============

The project's seven own checks ran beside the sign-off command, and all
passed: vt_share (SLVT 6.76% of cells), utilization (55.43% starting),
gated_share (94.56%), clock_table, scan_shift (all ten chains of 2,062,
2,059, 2,059, 2,059, 2,059, 2,059, 2,059, 2,059, 152 and 86 flip-flops,
2,902 s), reset_x_rtl and reset_x_gate (531 samples, 0 errors each). The
clock table on the final database, with the ECO stage's extraction, read::

    pass  clk_core max insertion  324.7 ps (limit 350 ps)
    pass  clk_core skew over all sinks   41.3 ps (limit 80 ps), 16493 sinks
    pass  clk_orx  max insertion  229.4 ps (limit 350 ps)
    pass  clk_orx  skew over all sinks   52.3 ps (limit 80 ps), 158 sinks
    pass  clk_core gated share 94.56% (15584 of 16481 flip-flops, least 85%)

8 Release run and views
=======================

``signoff run signoff/dpd.toml --release --out build/signoff/release``
(run release8) ran on the same build beside the sign-off run and ended
with the same verdict::

    SIGNOFF FAIL dpd (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` (run views8) ran from 07:40 to 08:40 on the sign-off run's
parasitics, beside the two sign-off runs, and every view was read back
(44 pass lines, no FAIL, in build/dpd/views/readback.txt): the GDS in
KLayout (extent 273.294 x 185.760 um, the four macro cells without
layout), the LEF abstract (277 signal pins on the edges, VDD and VSS on
M9 with 25 shapes each), the netlist with supplies (317,950 instances,
every supply pin on VDD or VSS), the twelve timing models (dpd_func_SS:
423 arcs, 0 pins missing or extra against the abstract) and, in OpenSTA,
the netlist with each corner's SPEF and each mode's SDC, whose worst slack
equalled the sign-off run's to 0.01 ps in both modes at SS, TT and FF:
func setup +2.01, +212.61 and +301.28 ps, hold +10.78, +4.33 and -1.79 ps.
The views carry the hold miss at FF; they are not release views.

9 Open
======

* Hold at FF: -1.8 ps on one scan shift endpoint. Global-route repair left
  +12.0 ps, the routed extraction -1.8 ps; the ECO stage's hold round
  swaps capture-side LVT clock buffers, and the all-SLVT clk_core tree
  leaves it none. A data-side delay cell on such an endpoint, routed in the
  ECO stage's routing pass, has not been tried.
* runs/signoff.csv holds signoff5's figures; power and the excepted
  endpoints moved past the record check's margins with the flow changes,
  and the file is to be written again by ``signoff run --record`` on a
  run that passes slack.
* 135,729 placed cells against the specification's 50,000.
