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
