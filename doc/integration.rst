.. ---------------------------------------------------------------------------
.. integration.rst  Lauenburg-DPD notes for chip integration
.. ---------------------------------------------------------------------------

=================================
Lauenburg-DPD Integration Notes
=================================

1 Block
=======

Lauenburg-DPD is delivered as one hard block in ASAP7, level ``dpd`` with top
module ``dpd``. The chip carries four instances, one for each cross-polarized
antenna pair. The function is given in the Lauenburg-DPD Block Specification
and the ports and registers in the Lauenburg-DPD Interface Specification.

The die is 258.282 um by 174.960 um. The core, 253.962 um by 170.640 um, is
inset by 2.16 um on every side, so it spans x = 2.160 to 256.122 um and
y = 2.160 to 172.800 um, in the block's own frame (R0, origin at the
lower-left corner of the die). Every position in these notes is in this
frame unless it says otherwise. The final database of run signoff16
(release 1.4) holds 132,374 placed cells and the ten macros at 57.30%
utilization (55.68% at the floorplan). Release 1.3 (run signoff10) had a
die of 273.294 um by 185.760 um, 11% more area, with 135,866 placed cells
at 56.39%.

Signal routing uses M2 to M7, and the signal pins are on M4 on the west and
east edges and on M5 on the north and south edges. The power grid has rails
on M1 and M2 and straps on M5 to M9, with the supply pins on M9. The LEF
abstract blocks every occupied layer over the whole outline, so chip routing
cannot cross the block on M1 to M9.

The block contains the ten SRAM macros listed in the following table, with
their places in the final database of run signoff16. The covariance macros
stand in two facing pairs under the north edge, the TX reference pair in
the north-west corner under the north edge with the ORx pair under it, and
the vector macros in the north-east corner, flush with the east edge
(Lauenburg-DPD Block Specification, section 6.2). Their supply pins are on
M4, where M5 straps of their own reach them. The macro abstracts carry no
layout, so the GDS of run signoff16 holds the four macro masters without
layout (readback of run views16), and the macro layouts must be merged
where the chip's GDS is assembled.

=========  ==================  ============  ======  ==================
Instance   Master              Size (um)     Orient  Lower left (um)
=========  ==================  ============  ======  ==================
u_cov_a0   fakeram_256x128     16.72 x 84.0  MY      68.688, 88.800
u_cov_a1   fakeram_256x128     16.72 x 84.0  R0      105.408, 88.800
u_cov_b0   fakeram_256x128     16.72 x 84.0  MY      136.134, 88.800
u_cov_b1   fakeram_256x128     16.72 x 84.0  R0      172.854, 88.800
u_txref_a  fakeram7_128x64     16.72 x 21.6  MY      2.160, 151.200
u_txref_b  fakeram7_128x64     16.72 x 21.6  R0      32.886, 151.200
u_orx_a    fakeregfile_128x64  8.36 x 33.6   MY      2.160, 117.600
u_orx_b    fakeregfile_128x64  8.36 x 33.6   R0      32.886, 117.600
u_vec_0    fakeregfile_64x64   8.36 x 28.0   R0      247.762, 144.768
u_vec_1    fakeregfile_64x64   8.36 x 28.0   R0      247.762, 116.736
=========  ==================  ============  ======  ==================

.. figure:: ../runs/layout_signoff16.png
   :width: 100%

   Final layout by clock region, with the clk_core trunk, the regional gates
   and the macros (run signoff16, release 1.4, drawn by
   scripts/layout_regions.py).

2 Pins
======

The floorplan stage places the pins inside the windows listed in the
following table. Each TX window is split at its middle, branch A taking the
upper half. The ORx window is the west end of the south edge, and the
south-east window runs from 2 um east of the ORx window to 2 um short of
the core's east edge.

==========================================  ===  =====  =====  ======================  ========
Ports                                       Dir  Side   Layer  Window (um)             Clock
==========================================  ===  =====  =====  ======================  ========
tx_in_a_*                                   in   west   M4     y = 55.160 to 72.160    clk_core
tx_in_b_*                                   in   west   M4     y = 38.160 to 55.160    clk_core
tx_out_a_*                                  out  east   M4     y = 26.160 to 46.160    clk_core
tx_out_b_*                                  out  east   M4     y = 6.160 to 26.160     clk_core
clk_core                                    in   north  M5     x = 128.141 to 130.141  -
clk_orx                                     in   south  M5     x = 6.160 to 42.160     -
orx_data, orx_valid, orx_branch             in   south  M5     x = 6.160 to 42.160     clk_orx
pclk                                        in   south  M5     x = 44.160 to 254.122   -
apb_* inputs                                in   south  M5     x = 44.160 to 254.122   pclk
apb_* outputs, irq                          out  south  M5     x = 44.160 to 254.122   pclk
rst_core_n, rst_orx_n, presetn, frame_trig  in   south  M5     x = 44.160 to 254.122   async
scan_mode                                   in   south  M5     x = 44.160 to 254.122   static
scan_en                                     in   south  M5     x = 44.160 to 254.122   clk_core
scan_in[9:0]                                in   south  M5     x = 44.160 to 254.122   by chain
scan_out[9:0]                               out  south  M5     x = 44.160 to 254.122   by chain
==========================================  ===  =====  =====  ======================  ========

Each scan port takes the clock of its chain (section 5). In the LEF
abstract of run views16 (run signoff16's final database) the pin centres
lie at y = 64.428 to 72.108 um for tx_in_a, 47.388 to 55.068 um for
tx_in_b, 38.268 to 45.948 um for tx_out_a and 18.348 to 26.028 um for
tx_out_b, at x = 129.228 um for clk_core, 10.668 um for clk_orx and
34.188 to 42.108 um for the other ORx pins, and at x = 44.268 to
140.028 um for the south-east group. The abstract gives the position of
every pin.

3 Clocks and port budgets
=========================

3.1 Clocks
----------

The block takes three clocks, listed in the following table with the
specification's periods and uncertainties. In func the clocks are
asynchronous to each other, and every crossing is synchronized inside the
block.

========  ==================  ====================  ==========  =======  ===========  ===========
Clock     Entry               First load            Func        Shift    Setup        Hold
                                                    period      period   uncertainty  uncertainty
========  ==================  ====================  ==========  =======  ===========  ===========
clk_core  north, centre       trunk buffer          0.88888 ns  10 ns    25 ps        8 ps
clk_orx   south, ORx window   own tree              4.069 ns    10 ns    120 ps       8 ps
pclk      south-east window   own tree              10 ns       10 ns    300 ps       8 ps
========  ==================  ====================  ==========  =======  ===========  ===========

clk_core drives one load, the trunk buffer ``clk_trunk_buffer``
(BUFx16f_ASAP7_75t_SL) 3 um inside the pin. The trunk runs south down the gap
between the covariance pairs to a junction, from which matched branches feed
the five regional gates and the ungated CTRL region (Lauenburg-DPD Block
Specification, section 5). In run signoff16 the trunk buffer stands at
(129.2, 172.0) um and the junction buffer at (128.6, 82.3) um. The whole
clk_core tree is SLVT, with ICGx2_ASAP7_75t_SL gates, while clk_orx and pclk
have LVT trees. The specification limits the insertion of
clk_core and clk_orx to 350 ps and their skew to 80 ps, at SS.
The chip's clock tree must balance the block's insertion against the other
sinks of clk_core, and the clock region table (section 8) gives the measured
figure. The block's timing carries a 5% early and late derate, and 10% on
the SRAM delays.

3.2 Port budgets
----------------

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. set_input_delay and set_output_delay are
given relative to the register that the sign-off command's
``at_mean_arrival`` returns, the one whose clock arrival is nearest the mean.
An input budget of 400 ps means that the data reaches the pin at most 400 ps
after the clock edge reaches the block's registers on average, and a minimum
of 0 that it changes no earlier than that edge. In run signoff16
(release 1.4) the mean arrival was 278.9 ps for clk_core, 211.0 ps for
clk_orx and 105.2 ps for pclk at SS, 219.4, 154.9 and 77.7 ps at TT, and
187.9, 123.5 and 63.0 ps at FF. In release 1.3 (run signoff10) it was
277.3, 187.5 and 91.3 ps at SS, so a top that took release 1.3's figures
must take these instead.

The specification places the TX port registers within 30 ps of the mean,
and the sign-off clock check bars 44.4 ps. In run signoff16 the 140
clk_core port registers of func lie within 14.9 ps of the mean at SS,
15.2 ps at TT and 15.0 ps at FF, the farthest at
u_cov.u_terms.unit[0].u_mult_im.sum[8]_reg, and the 34 clk_orx ones within
5.7 ps at SS, against the check's 203.5 ps for that clock. In shift the
check's limit is 500 ps, and the largest figure over every clock is 32.0 ps,
of clk_orx at SS.

The budgets by mode are listed in the following table as maximum and
minimum delay outside the block.

====================================  ===========  ===============  ===============
Ports                                 Clock        Func             Shift
====================================  ===========  ===============  ===============
tx_in_*                               clk_core     400 ps, 0 ps     400 ps, 0 ps
tx_out_*                              clk_core     445 ps, 0 ps     445 ps, 0 ps
orx_data, orx_valid, orx_branch       clk_orx      1.6 ns, 0 ns     1.6 ns, 0 ns
apb_* inputs                          pclk         5 ns, 0 ns       5 ns, 0 ns
apb_* outputs, irq                    pclk         5 ns, 0 ns       5 ns, 0 ns
scan_in[9:0]                          by chain     400 ps, 0 ps     2 ns, 0 ns
scan_out[9:0]                         by chain     445 ps, 0 ps     2 ns, 0 ns
scan_en                               clk_core     held at 0        2 ns, 0 ns
scan_mode                             -            held at 0        held at 1
resets, frame_trig                    -            asynchronous     asynchronous
====================================  ===========  ===============  ===============

In func the scan ports take the TX budgets. scan_en at 0 leaves every SI
pin unselected, and the end of each chain is gated low by an AND gate with
scan_en ahead of its scan_out buffer, so these paths carry no data. The
asynchronous inputs have no budget, and inside the block their paths are
bounded to one clk_core period. Every port, the clocks included, is timed
with a BUFx2_ASAP7_75t_L driver and a 4 fF load.

4 Resets
========

Each clock domain has an asynchronous active-low reset. A reset asserts at
once and is released through a reset synchronizer in its own domain and in
every domain with which it shares a handshake. Every other flip-flop has a
synchronous reset or none, so a domain's clock must run while its reset is
asserted for the logic behind the synchronizer to be reset. The minimum
lengths and the effect of each reset alone are listed in the following
table, from the Lauenburg-DPD Block Specification, section 3.

==========  =======  ==========================  ==============================================
Reset       Minimum  Synchronized in             Effect of this reset alone
==========  =======  ==========================  ==============================================
rst_core_n  40 ns    clk_core, clk_orx, pclk     Core logic, banks (identity), sequencer and
                                                 registers reset. TX samples are dropped, the
                                                 tx_out valids are low and a running update
                                                 is abandoned. The ORx side stops a capture,
                                                 and the APB side answers with pslverr = 1
                                                 until it has seen the core reset released.
rst_orx_n   20 ns    clk_orx, clk_core           ORx capture logic resets and ORx samples are
                                                 dropped. An update whose ORx capture is not
                                                 yet done aborts with ORX_RESET, and a later
                                                 reset leaves the update running.
presetn     40 ns    pclk, clk_core              APB slave resets. A core access in progress
                                                 completes with no answer.
==========  =======  ==========================  ==============================================

frame_trig is asynchronous too. It enters a two-flop synchronizer on clk_core
and must stay high and low for at least 3 clk_core cycles each (Lauenburg-DPD
Interface Specification, section 1). In scan_mode the outputs of the reset
synchronizers follow the reset pins (section 5).

5 Scan
======

The block has ten scan chains, and no chain mixes clocks. The chains are
listed in the following table with the lengths of run signoff16.

=======  ===========================  ========  ========================
Chain    Scan ports                   Clock     Flip-flops (signoff16)
=======  ===========================  ========  ========================
0        scan_in[0], scan_out[0]      clk_core  2,067
1 to 7   scan_in[7:1], scan_out[7:1]  clk_core  2,065 each
8        scan_in[8], scan_out[8]      clk_orx   156
9        scan_in[9], scan_out[9]      pclk      86
=======  ===========================  ========  ========================

The clk_core flip-flops are ordered by clock region (CAP, CTRL, ACT_B, ACT_A,
SOLVE, COV) and, within a region, by location in a serpentine through bands
4.32 um high from south to north. The list is then cut into eight chains of
equal count, the first taking the remainder (16,522 flip-flops in run
signoff16). The clk_orx and pclk chains run north through the west half of
their flip-flops and back south through the east half. The chain report of
the final run gives each chain's order. The first stage of a synchronizer
stands right ahead of its second stage and never at a chain's end. The
reset synchronizers have no scan version and are on no chain.

The library scan flip-flop (SDFH) has a QN output only, so every stage
inverts, and a chain of odd length returns its data inverted: the eight
clk_core chains return it inverted and the clk_orx and pclk chains true.
The own scan shift check of run signoff16 shifted through all ten chains
at 10 ns and found each length and parity as listed.

A tester holds scan_mode at 1, which makes every reset synchronizer follow
its reset pin, clocks clk_core, clk_orx and pclk in phase at 10 ns (100 MHz),
holds the resets high and sets scan_en high to shift. The SE pin of every
regional clock gate is driven by scan_en, so all regions are clocked while a
chain shifts. scan_out follows the last flip-flop of its chain only while
scan_en is high, and it is held low while scan_en is low. In functional use
scan_mode and scan_en must be held at 0.

6 Power
=======

VDD and VSS are on M9 as straps 1.6 um wide at a pitch of 10.8 um, running
north-south over the height of the core. In the LEF abstract of run views16
(run signoff16) each net has 24 straps from y = 2.151 to 172.809 um, those
of VSS centred at x = 4.16 + 10.8 n um and those of VDD at
x = 6.56 + 10.8 n um (n = 0 to 23), 0.8 um apart. The layers of the grid are
listed in the following table.

======  ==========  ==========  ==================================================
Layer   Width (um)  Pitch (um)  Use
======  ==========  ==========  ==================================================
M1, M2  0.018       0.54        rails along the rows
M5      0.12        5.4         straps over the standard cells
M5      0.12        2.16        straps over each SRAM, to its M4 supply pins
M5      0.12        1.08        straps over each register file, to its M4 supply pins
M6      0.288       10.8        straps
M7      0.544       10.8        straps
M8      1.6         10.8        straps
M9      1.6         10.8        straps and supply pins
======  ==========  ==========  ==================================================

Each layer from M5 up joins the next through its own straps, since a via
stack from M5 to M8 would need landings on M6 and M7 wider than the rules
allow (Lauenburg-DPD Block Specification, section 6.5). Each macro has M5
straps of its own over its M4 supply pins, joined to the core grid's M6
straps.

The sign-off power check of run signoff16 reported 103.9 mW for the block
(103.86 mW; the workload at the func clocks, clk_core 0.888 ns, clk_orx
4.07 ns and pclk 10 ns, corner TT, 100% of 479,604 pins annotated from the
simulation activity). Of these the check counts 52.2 mW in the macros,
15.7 mW in the clock network (SLVT tree) and 1.5 mW of leakage. The
activity comes from a run without cell delays, so glitch power is left out,
and the macros' power is only the specification's figures below, so the
power and the IR drop are estimates. Release 1.3 (run signoff10) reported
108.1 mW.

The static IR drop of run signoff16 (release 1.4) is 1.08% on VDD (7.57 mV
at u_txref_a.u_ram, in the north-west corner) and 0.86% on VSS (6.03 mV at
clk_cov_level2_buffer46, at (156.4, 115.6) um), with ideal supplies on the
24 M9 pin shapes of each rail. This meets the specification's 2%. Release
1.3 (run signoff10) had 1.60% on VDD and 1.53% on VSS, both at
u_vec_1.u_rf.

The specification limits the block's static IR drop to 2% of the supply on
each rail. The figure is that of the sign-off IR check. It covers the
block's own grid, fed at its M9 pins, down through the straps and rails to
the cells and the macros' M4 supply pins, at the workload's power on the
final netlist with extracted parasitics (func, TT). Each SRAM draws the
specification's power, listed in the following table.

==================  =========  =========  =======
Master              Instances  Each       Total
==================  =========  =========  =======
fakeram_256x128     4          4.0 mW     16.0 mW
fakeram7_128x64     2          2.0 mW     4.0 mW
fakeregfile_128x64  2          2.0 mW     4.0 mW
fakeregfile_64x64   2          1.5 mW     3.0 mW
Total               10                    27.0 mW
==================  =========  =========  =======

The block's figure does not cover the chip's grid, the package, dynamic drop
or current density. The drops of the chip grid and of the block grid add, so
the chip's grid must hold its own drop at the M9 pins of every instance
within what the chip allots to the supply, less the block's share: 2% by
the specification, 1.08% on VDD as run signoff16 measured it. The four
instances draw from the chip grid at the same time, and the chip's IR
analysis must take the power of the final run for each of them.

7 Hand-off views
================

The hand-off views are written by ``make views`` from the final database and
the parasitics of the sign-off run, into ``build/dpd/views/``. They are
listed in the following table.

===================  ==============================================================
View                 Content
===================  ==============================================================
dpd.gds              layout of the block, with empty SRAM cells
dpd.lef              abstract: outline, signal pins on the edges, supply pins VDD
                     and VSS on M9, M1 to M9 blocked elsewhere
dpd.v                netlist without fill, decap and tap cells
dpd_pg.v             netlist of every instance with its supply connections, for LVS
dpd_CORNER.spef      parasitics extracted from the routed layout (SS, TT, FF)
dpd_MODE_CORNER.sdc  constraints of each mode (func, shift) at each corner
dpd_MODE_CORNER.lib  timing model of each mode at each corner
readback.txt         result of reading every view back in the tool that takes it
===================  ==============================================================

The SRAM macros have typical-only timing views, which stand at every
corner, so the timing models are estimates. The models hold none of the
block's derates and clock uncertainties, and their inputs are timed from an
ideal edge. The parent must therefore apply its own derates, uncertainties
and port drivers. Each model gives the block's minimum and maximum clock
tree path for every clock.

The port budgets count from the register nearest the mean clock arrival at
each corner, so the constraints are written for each corner. The sign-off
run extracts the parasitics once, so the three SPEF files are the same and
the corners differ in the cell libraries only. The SRAM layouts are not in
the GDS and must be merged at chip level. Each timing model is written in
a session with only its corner's libraries loaded, and from constraints
without set_driving_cell, so that no model takes another corner's delays
or the clock port's driver into its arcs. The three SPEF files of run
views16 are byte for byte the same.

The views of release 1.4 are those of run signoff16, written and read back
by run views16 (``make views`` in the clone of run signoff16). Its readback
read the GDS in KLayout (one top cell dpd, 199 cells, 42 layers, extent
258.282 by 174.960 um within the abstract's outline, the four SRAM masters
without layout), the LEF abstract in OpenROAD (277 signal pins, none off the
edge: 144 south and 1 north on M5, 66 west and 66 east on M4; VDD and VSS
with 24 shapes each on M9), dpd_pg.v in OpenROAD (294,159 instances,
131,957 of them core cells and 10 macros, every supply pin on VDD or VSS),
the six timing models in OpenROAD (423 arcs in func and 449 in shift, no
pin missing or extra against the abstract), and dpd.v (132,384 instances)
with each SPEF and SDC in OpenSTA, whose worst setup and hold slack equal
the sign-off run's to 0.01 ps in both modes at SS, TT and FF (hold at FF
+7.11 ps in func and +6.66 ps in shift). The readback printed 44 pass
lines and no failure. Each SPEF leaves 146 drivers unannotated, none of
them with loads. The views of release 1.3 are those of run signoff10 (run
views10).

8 Clock regions
===============

The clock region table gives the gate location, gate arrival, insertion and
skew of each regional gate, of CTRL and of clk_orx, with the columns of the
Lauenburg-DPD Block Specification, section 5.5. It comes from
scripts/clock_table.tcl on the final database, with the parasitics that the
ECO stage extracts from the routed wires by the platform's rules, the same
rules as the sign-off run's. Those parasitics do not hold the nets that the
pin stage and the hold stage change after the ECO stage (in run signoff16 a
buffer at u_ctrl.cov_apb_rd_en_reg/CLK and nine delay cells on scan_en's
net), so the table does not time them; the sign-off clock check extracts
the final database itself and passed (section 9).

The table of run signoff16 (release 1.4, make signoff at commit 9074ae3
from a fresh clone) is given below, at SS with a 5% late derate, in ps.
Gate locations are in um from the core's lower-left corner (add 2.16 um to
each for the block's frame). The macro column counts the clk_core macro
clock pins in the region.

========  ==========  ==============  =====  ========  ======  ====  =====  ======  =====
Region    Gate        Gate at (um)    Gate   Earliest  Latest  Skew  Flops  Macros  Share
========  ==========  ==============  =====  ========  ======  ====  =====  ======  =====
ACT_A     u_cg_act_a  131.44, 78.57   82.8   282.0     297.2   15.3  2,073  0       12.5%
ACT_B     u_cg_act_b  128.20, 79.38   82.5   282.7     304.7   22.0  2,073  0       12.5%
COV       u_cg_cov    121.99, 79.11   82.8   281.0     327.8   46.8  9,140  4       55.3%
SOLVE     u_cg_solve  134.68, 79.11   83.0   280.9     298.4   17.5  1,932  4       11.7%
CAP       u_cg_cap    118.26, 78.84   82.9   284.5     300.5   16.0  410    4       2.5%
CTRL      -           -               -      281.8     308.6   26.8  900    0       5.4%
clk_orx   -           -               -      212.7     259.6   47.0  160    2       -
========  ==========  ==============  =====  ========  ======  ====  =====  ======  =====

Over all 16,540 clk_core sinks the skew is 46.9 ps, within the limit of
80 ps, and the insertion reaches 327.8 ps at a COV leaf
(u_basis_regen.u_poly_a.s5_radicand_n[16]_reg), within the limit of 350 ps
(release 1.3, run signoff10: 324.7 ps and 41.2 ps). The five regional gates
are clocked within 0.5 ps of each other (82.5 to 83.0 ps). Tree edges over
100 um carry a repeater. A top that balances its own tree to this block
should take the clk_core latency from the block's timing views. clk_orx
meets both limits (259.6 ps, and 47.0 ps over its 162 sinks). Every
register clock pin meets the clock-pin slew limit of 60 ps at TT, the
worst at 41.5 ps (u_cov.rd_word_im[41]_reg/CLK; sign-off clock check of
run signoff16, 0 of 16,778 pins over).

In the sign-off timing of run signoff16 the worst hold is +6.7 ps in shift
at FF (+8.8 ps at TT, +11.2 ps at SS), from scan_en to
u_act_b.lane[0].u_lane.w_re_carry[8]_reg/SE, and +7.1 ps in func at FF
(+16.9 ps at TT, +26.7 ps at SS), on
u_basis_regen.u_poly_a.s9_p1[16]_reg/QN to u_basis_regen.u_poly_a.p1[16]_reg/D.
The shift paths from scan_en are timed with its minimum of 0 ns
(section 3.2), and the flow's hold stage put nine BUFx2 delay cells at SE
pins of u_act_b.lane[1].u_lane on scan_en's net in this run. The worst
setup is +2.3 ps in func at SS, on u_ctrl.apb_bank_slot[1]_reg/QN to
u_ctrl.apb_ack_rdata[21]_reg/D, and +128.9 ps in shift at SS. The notes of
the sign-off command's help on closing report that a block's hold read 4 to
6 ps worse in flat timing at a top than in the block alone; the block's
6.7 ps covers that, but only by 0.7 ps, and the chip's flat timing has not
been run (section 9). In release 1.3 (run signoff10) hold at FF was
+6.5 ps.

9 Checks run and not run
========================

The checks on the block, and the checks that were not run, are listed in the
following table.

======================================  =========  ================================================
Check                                   Run        Result
======================================  =========  ================================================
Whole sign-off run, release 1.4         signoff16  SIGNOFF PASS: 29 passed (rtl, lvs, drc, ir,
                                                   slack, clocks, electrical, power, equiv,
                                                   gatesim, record among them); frozen,
                                                   antenna, rebuilt, levels and faults not
                                                   applicable. Every stage built in one
                                                   make signoff from a fresh clone.
Release run of the sign-off command     release16  SIGNOFF PASS: 29 passed, as above, with the
                                                   same figures but the bench's simulation
                                                   time (14.8 s against 22.4 s).
Own checks                              signoff16  All seven passed: clock table (clk_core
                                                   327.8 ps, 46.9 ps, on the ECO stage's
                                                   parasitics), SLVT share (4.49%),
                                                   utilization (55.68% starting), gated share
                                                   (94.55%), scan shift and the X check on the
                                                   RTL and the final netlist.
Hand-off views and their readback       views16    written from run signoff16 and read back;
                                                   44 pass lines, none failed; slack equal to
                                                   sign-off's
DRC                                     signoff16  passed on 94 of the die's 468 windows; the
                                                   60,999 markers in 17 rules that stock blocks
                                                   break too are not judged
LVS                                     signoff16  passed by tracing the GDS's metal and vias to
                                                   the cells' pins; the kit has no LVS deck, so
                                                   no device was extracted
Equivalence (rtl and equiv checks)      signoff16  both passed, compared with scan_en = 0 only
                                                   and scan_out not compared; in rtl 1 of
                                                   52,160 compare points
                                                   (u_solver.bank_rd_slot[3]) rests on 20,000
                                                   random cycles, not on a proof
Antenna                                 -          not run: the kit has no antenna rules
Chip-level flat timing                  -          not run
Chip-level IR drop                      -          not run
Current density, dynamic drop           -          not run
SRAM timing beyond the typical views    -          not run (10% derate on the typical views)
ATPG patterns and fault coverage        -          not run
======================================  =========  ================================================

The figures of run signoff16 are in its record (sections 1 to 4) and its
report, those of run views16 in its record and the readback. Release 1.4 is
commit 728a0a3. Its sign-off run, signoff16, built every stage in one
``make signoff`` from a fresh clone of commit 9074ae3, whose RTL and flow
inputs commit 728a0a3 holds unchanged. The release run, release16
(``signoff run signoff/dpd.toml --release`` at 728a0a3 on signoff16's
build), ended SIGNOFF PASS, and its report gives the same hashes as the
sign-off run's for all 38 of its inputs (the RTL, the bench, the two modes'
constraints, the design file and the build's netlist, database and GDS).
Release 1.3 is commit 6ddd969, signed off by run signoff10. The open item
in signoff/pending is the placed cell count against the
specification's 50,000 (132,374 in run signoff16), which the sign-off
command does not judge. The record of run signoff16 lists rows I38, I40
and I43 of the Lauenburg-DPD Design Review, section 2, as open, and three
control mutants that survive, for the reasons that the Lauenburg-DPD
Verification Plan gives in section 5.

Run signoff16 ran ``make signoff`` at NUM_CORES=4 and ROUTE_CORES=12 in
3 h 25 min (15:05 to 18:30). Its detailed router and the hold stage's
routing each peaked at 30.8 GB in the router's log, on a machine of 15
cores and 47 GB without swap. Run signoff10 ran ``make signoff`` at
its default thread counts on a machine of 15 cores and 47 GB of memory with
16 GB of swap, its detailed router peaking at 32.5 GB (process high-water
mark, sampled every 20 s). In run signoff12, on a machine of 15 cores and
47 GB without swap, a second sign-off run on the same build, started beside
the first sign-off run and the own checks, ran the machine out of memory
and was killed.
