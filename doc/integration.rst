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

The die is 273.294 um by 185.760 um. The core, 268.974 um by 181.440 um, is
inset by 2.16 um on every side, so it spans x = 2.160 to 271.134 um and
y = 2.160 to 183.600 um, in the block's own frame (R0, origin at the
lower-left corner of the die). The final database of run signoff10
(release 1.3) holds 135,866 placed cells and the ten macros at 56.39%
utilization (signoff9, release 1.2: 135,750 and 56.37%; signoff5: 135,328
and 56.31%).

These notes describe release 1.3. The flow at the head of the repository
builds a smaller block, which is not signed off yet (run signoff11): a die
of 258.282 um by 174.960 um, the capture macros at the north-west corner
under the north edge, and each TX window split at its middle, branch A
above branch B (tx_in_a at y = 55.160 to 72.160 um, tx_in_b at 38.160 to
55.160 um, tx_out_a at 26.160 to 46.160 um and tx_out_b at 6.160 to
26.160 um). Its ORx window is x = 6.160 to 42.160 um on the south edge,
and the other south pins lie at x = 44.160 to 254.122 um. The ports, the
pin edges, the clocks and the port budgets are unchanged.

Signal routing uses M2 to M7, and the signal pins are on M4 on the west and
east edges and on M5 on the north and south edges. The power grid has rails
on M1 and M2 and straps on M5 to M9, with the supply pins on M9. The LEF
abstract blocks every occupied layer over the whole outline, so chip routing
cannot cross the block on M1 to M9.

The block contains the ten SRAM macros listed in the following table. Their
supply pins are on M4, where M5 straps of their own reach them. The macro abstracts
carry no layout, so the GDS of run signoff5 holds the ten macro cells empty,
and the macro layouts must be merged where the chip's GDS is assembled.

======================================  ==================  ============  ======================
Instances                               Master              Size (um)     Place
======================================  ==================  ============  ======================
u_cov_a0, u_cov_a1, u_cov_b0, u_cov_b1  fakeram_256x128     16.72 x 84.0  north edge, two pairs
u_vec_0, u_vec_1                        fakeregfile_64x64   8.36 x 28.0   north-east corner
u_orx_a, u_orx_b                        fakeregfile_128x64  8.36 x 33.6   south-west corner
u_txref_a, u_txref_b                    fakeram7_128x64     16.72 x 21.6  south, east of u_orx_b
======================================  ==================  ============  ======================

.. figure:: ../runs/layout_regions.png
   :width: 100%

   Final layout by clock region, with the clk_core trunk, the regional gates
   and the macros (run signoff10, release 1.3, drawn by
   scripts/layout_regions.py; the tables of these notes give earlier runs'
   figures where they say so).

2 Pins
======

The floorplan stage places the pins inside the windows listed in the
following table. The ORx window is the channel between u_orx_a and u_orx_b
that their write pins face, and the south-east window runs from 2 um east of
u_txref_b to 2 um short of the core's east edge.

==========================================  ===  =====  =====  ======================  ========
Ports                                       Dir  Side   Layer  Window (um)             Clock
==========================================  ===  =====  =====  ======================  ========
tx_in_a_*, tx_in_b_*                        in   west   M4     y = 38.160 to 72.160    clk_core
tx_out_a_*, tx_out_b_*                      out  east   M4     y = 6.160 to 46.160     clk_core
clk_core                                    in   north  M5     x = 135.647 to 137.647  -
clk_orx                                     in   south  M5     x = 11.520 to 23.570    -
orx_data, orx_valid, orx_branch             in   south  M5     x = 11.520 to 23.570    clk_orx
pclk                                        in   south  M5     x = 82.386 to 269.134   -
apb_* inputs                                in   south  M5     x = 82.386 to 269.134   pclk
apb_* outputs, irq                          out  south  M5     x = 82.386 to 269.134   pclk
rst_core_n, rst_orx_n, presetn, frame_trig  in   south  M5     x = 82.386 to 269.134   async
scan_mode                                   in   south  M5     x = 82.386 to 269.134   static
scan_en                                     in   south  M5     x = 82.386 to 269.134   clk_core
scan_in[9:0]                                in   south  M5     x = 82.386 to 269.134   by chain
scan_out[9:0]                               out  south  M5     x = 82.386 to 269.134   by chain
==========================================  ===  =====  =====  ======================  ========

Each scan port takes the clock of its chain (section 5). In run route1 the
tx_in pins took y = 56.5 to 72.1 um, the tx_out pins y = 30.3 to 45.9 um and
the south-east group x = 82.4 to 153.2 um. The LEF abstract of the final run
gives the position of every pin.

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
clk_orx   south, ORx channel  own tree, south-west  4.069 ns    10 ns    120 ps       8 ps
pclk      south-east window   own tree              10 ns       10 ns    300 ps       8 ps
========  ==================  ====================  ==========  =======  ===========  ===========

clk_core drives one load, the trunk buffer ``clk_trunk_buffer``
(BUFx16f_ASAP7_75t_SL) 3 um inside the pin. The trunk runs south down the gap
between the covariance pairs to a junction, from which matched branches feed
the five regional gates and the ungated CTRL region (Lauenburg-DPD Block
Specification, section 5). The whole clk_core tree is SLVT, with
ICGx2_ASAP7_75t_SL gates, while clk_orx and pclk have LVT trees. The specification limits the insertion of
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
of 0 that it changes no earlier than that edge. In run signoff10
(release 1.3) the mean arrival at SS was 277.3 ps for clk_core, 187.5 ps
for clk_orx and 91.3 ps for pclk, and the clk_core port registers lay
within 9.7 ps of it. In run signoff9 (and signoff8) the mean arrival at SS
was 277.4 ps for clk_core, 187.6 ps for clk_orx and 91.3 ps for pclk, and
the clk_core port registers lay within 9.7 ps of it (9.8 ps in signoff8). In run
signoff5 it was 311.1 ps for clk_core, 186.5 ps for clk_orx and 83.8 ps
for pclk (signoff2: 312.1, 186.6 and 83.7 ps; signoff1: 311.9, 185.0 and
83.7 ps; route1: 406.5, 166.1 and 82.0 ps). The specification places the
TX port registers within 30 ps of the mean, and the sign-off clock check
bars 44.4 ps. In run signoff5 the clk_core port registers lie within
17.3 ps of the mean at SS (u_capture.rd_orx[5]_reg) and the clk_orx ones
within 40.0 ps, against the check's 203.5 ps for that clock (signoff2: the
farthest port register at 41.2 ps; route1 missed the check on 2 of 147,
the worst at 56.0 ps).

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
listed in the following table with the lengths of run route1.

=======  ===========================  ========  ======================
Chain    Scan ports                   Clock     Flip-flops (route1)
=======  ===========================  ========  ======================
0 to 7   scan_in[7:0], scan_out[7:0]  clk_core  2,054 to 2,057 each
8        scan_in[8], scan_out[8]      clk_orx   152
9        scan_in[9], scan_out[9]      pclk      86
=======  ===========================  ========  ======================

The clk_core flip-flops are ordered by clock region (CAP, CTRL, ACT_B, ACT_A,
SOLVE, COV) and, within a region, by location in a serpentine through bands
4.32 um high from south to north. The list is then cut into eight chains of
equal count. The clk_orx and pclk chains run north through the west half of
their flip-flops and back south through the east half. The present stitching
cuts the same flip-flops into eight equal shares as in run route1, so it
keeps these counts, and the chain report of the final run gives each chain's
order. The first stage of a synchronizer stands right ahead of its second
stage and never at a chain's end. The reset synchronizers have no scan
version and are on no chain.

The library scan flip-flop (SDFH) has a QN output only, so every stage
inverts, and a chain of odd length returns its data inverted.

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
north-south over the height of the core. In run route1 each net had 25
straps from y = 2.151 to 183.609 um, those of VSS centred at
x = 4.16 + 10.8 n um and those of VDD at x = 6.56 + 10.8 n um (n = 0 to 24),
0.8 um apart. The layers of the grid are listed in the following table.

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

The M6 and M7 straps are new since run route1, whose via stacks from M5 to
M8 missed the DRC deck's M6 width and V7 enclosure rules. The macros' own M5
straps, joined to the core grid's M6 straps, are new since run signoff1,
where the core grid's 5.4 um pitch crossed each 8.36 um wide register file
with one or two straps a rail.

The sign-off power check of run signoff10 reported 108.1 mW for the block
(108.147 mW; signoff9 108.145 mW, signoff8 108.14 mW), with 52.2 mW in the macros, 15.5 mW in
the clock network (SLVT tree) and 1.6 mW of leakage. The sign-off power check of run signoff5 reported 105.9 mW for the block
(the workload at the func clocks, clk_core 0.888 ns, clk_orx 4.07 ns and
pclk 10 ns, corner TT, 100% of 491,403 pins annotated from the simulation
activity). Of these the check counts 52.2 mW in the macros, 13.2 mW in the
clock network and 1.5 mW of leakage. The activity comes from a run without
cell delays, so glitch power is left out. Run signoff2 reported the same
105.9 mW. Run route1 reported
114.6 mW with a workload that clocked clk_orx at 3.552 ns.

The static IR drop of run signoff10 (release 1.3) was 1.60% on VDD (11.2 mV
at u_vec_1.u_rf) and 1.53% on VSS (10.7 mV at u_vec_1.u_rf). That of runs
signoff9 and signoff8, with the M1-M2 rail vias 288 nm
apart, was 1.63% on VDD (11.4 mV at clk_cov_level3_buffer6) and 1.53% on
VSS (10.7 mV at u_vec_1.u_rf). The static IR drop of run signoff5 was 1.60% on VDD (11.2 mV) and 1.53% on
VSS (10.7 mV), the same as signoff2's, worst at u_vec_1.u_rf in the east, with ideal supplies on the 25 M9
pin shapes of each rail. This meets the specification's 2%. Run signoff1,
whose register files were crossed by one or two core M5 straps a rail, had
3.16% on VDD (22.1 mV) and 2.92% on VSS at u_vec_0.u_rf.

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
the specification, 1.60% as run signoff5 measured it. The four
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
or the clock port's driver into its arcs. The views of release 1.3 are
those of run signoff10 (run views10, runs/signoff10.rst, section 5). They
read back with OpenSTA's worst setup and hold slack equal to the sign-off
run's to 0.01 ps in both modes at SS, TT and FF (hold +6.52 ps at FF).
The views of release 1.2 are
those of run signoff9 (run views9, runs/signoff9.rst, section 5).
They read back with OpenSTA's worst setup and hold slack equal to the
sign-off run's to 0.01 ps in both modes at SS, TT and FF (hold +2.83 ps
at FF).
The views of run signoff8 (run
views8, runs/signoff8.rst, section 8) read back with OpenSTA's worst setup
and hold slack equal to the sign-off run's to 0.01 ps in both modes at SS,
TT and FF, the hold slack of -1.79 ps at FF included, which the block's
sign-off does not accept. The views of run signoff5 and
their readback are described in run views5 (runs/views5.rst): OpenSTA on
the netlist, SPEF and SDC gave the sign-off run's worst setup and hold
slack in both modes at SS, TT and FF to 0.01 ps, the hold slack of
+5.94 ps at FF included. Those of run signoff2 are in run views3 and those
of signoff1 in run views2.

8 Clock regions
===============

The clock region table gives the gate location, gate arrival, insertion and
skew of each regional gate, of CTRL and of clk_orx, with the columns of the
Lauenburg-DPD Block Specification, section 5.5. It comes from
scripts/clock_table.tcl on the final database, with the parasitics that the
ECO stage extracts from the routed wires by the platform's rules (the same
rules as the sign-off run's, which gave the same worst slack on run
route1). The table of the final run follows.

The table of run signoff10 (release 1.3, make signoff at commit 6ddd969
from a fresh clone, runs/signoff10.rst) is given below, at SS with a 5%
late derate, in ps. The macro column counts the clk_core macro clock pins
in the region.

========  ==========  ==============  =====  ========  ======  ====  =====  ======  =====
Region    Gate        Gate at (um)    Gate   Earliest  Latest  Skew  Flops  Macros  Share
========  ==========  ==============  =====  ========  ======  ====  =====  ======  =====
ACT_A     u_cg_act_a  138.89, 89.91   83.9   289.1     313.5   24.4  2,073  0       12.6%
ACT_B     u_cg_act_b  135.86, 89.91   83.7   285.0     306.8   21.8  2,073  0       12.6%
COV       u_cg_cov    129.17, 89.91   83.8   283.8     324.7   40.9  9,096  4       55.2%
SOLVE     u_cg_solve  142.13, 89.91   84.1   292.0     317.5   25.4  1,932  4       11.7%
CAP       u_cg_cap    125.93, 90.18   83.9   283.4     308.0   24.5  410    4       2.5%
CTRL      -           -               -      284.3     311.4   27.1  897    0       5.4%
clk_orx   -           -               -      177.2     229.8   52.6  156    2       -
========  ==========  ==============  =====  ========  ======  ====  =====  ======  =====

Over all clk_core sinks the skew is 41.2 ps, within the limit of 80 ps, and
the insertion reaches 324.7 ps at a COV leaf, within the limit of 350 ps
(signoff9, release 1.2: 324.7 ps and 42.2 ps, with CTRL's earliest sink
at 282.5 ps; signoff5: 361.7 ps at a SOLVE leaf and 57.0 ps). The five
regional gates are clocked within 0.4 ps of each other (83.7 to 84.1 ps).
The whole clk_core tree is SLVT, and tree edges over 100 um carry a
repeater. A top that balances its own tree to this block should take the
clk_core latency from the block's timing views. clk_orx meets both limits
(229.8 ps and 52.6 ps). Every register clock pin meets the clock-pin slew
limit of 60 ps at TT, the worst at 54.0 ps (sign-off clock check of run
signoff10).

Hold at FF is +6.5 ps in the sign-off timing of run signoff10 (+13.2 ps
at TT, +19.2 ps at SS), on u_solver.vec1_raddr[1]_reg/QN to
u_vec_1.u_rf/raddr_in[1], in func and shift. The notes of the sign-off
command's help on closing report that a block's hold read 4 to 6 ps worse
in flat timing at a top than in the block alone; the block's 6.5 ps
covers that, but only by 0.5 ps, and the chip's flat timing has not been
run (section 9). In release 1.2 (run signoff9) it was +2.8 ps on the scan
shift path u_cov.u_lane0.u_mult_rr.carry[23]_reg/QN to carry[24]_reg/SI,
whose launch leaf the ECO stage's clock moves had changed; the flow of
release 1.3 gives such paths a hold target 20 ps higher. In run signoff8
it was -1.8 ps, and in run signoff5 +5.9 ps.

9 Checks run and not run
========================

The checks on the block, and the checks that were not run, are listed in the
following table.

======================================  =========  ================================================
Check                                   Run        Result
======================================  =========  ================================================
Whole sign-off run, release 1.3         signoff10  SIGNOFF PASS: 29 passed (rtl, lvs, drc, ir,
                                                   slack, clocks, electrical, power, equiv,
                                                   gatesim, record among them); frozen,
                                                   antenna, rebuilt, levels and faults not
                                                   applicable. Every stage built in one
                                                   make signoff from a fresh clone.
Release run of the sign-off command     release10  SIGNOFF PASS: 29 passed, as above.
Own checks                              signoff10  All seven passed: clock table (clk_core
                                                   324.7 ps, 41.2 ps), SLVT share, utilization,
                                                   gated share, scan shift and the X check on
                                                   the RTL and the final netlist.
Hand-off views and their readback       views10    written from run signoff10 and read back;
                                                   slack equal to sign-off's (release 1.3)
Whole sign-off run, release 1.2         signoff9   SIGNOFF PASS: 29 passed (rtl, lvs, drc, ir,
                                                   slack, clocks, electrical, power, equiv,
                                                   gatesim, record among them); frozen,
                                                   antenna, rebuilt, levels and faults not
                                                   applicable.
Release run of the sign-off command     release9   SIGNOFF PASS: 29 passed, as above.
Own checks                              signoff9   All seven passed: clock table (clk_core
                                                   324.7 ps, 42.2 ps), SLVT share, utilization,
                                                   gated share, scan shift and the X check on
                                                   the RTL and the final netlist.
Hand-off views and their readback       views9     written from run signoff9 and read back;
                                                   slack equal to sign-off's (release 1.2)
Whole sign-off run                      signoff8   SIGNOFF FAIL. 27 checks passed, rtl, lvs,
                                                   drc, ir, clocks, electrical, power, equiv
                                                   and gatesim among them; slack failed on
                                                   hold at FF (-1.8 ps, one endpoint) and
                                                   record on power and excepted endpoints.
Release run of the sign-off command     release8   SIGNOFF FAIL: 27 passed; failed slack and
                                                   record, as above.
Own checks                              signoff8   All seven passed: clock table (clk_core
                                                   324.7 ps, 41.3 ps), SLVT share, utilization,
                                                   gated share, scan shift and the X check on
                                                   the RTL and the final netlist.
Grid, routing, drc, ir, sparse vias     vias1      passed on signoff7's routed database
Whole sign-off run                      signoff5   SIGNOFF OPEN. 27 checks passed, lvs, drc,
                                                   ir, slack, clocks, electrical, power,
                                                   equiv, gatesim and crossings among them;
                                                   rtl open on its 'tool:' pending row
                                                   (501 of 17,127 registers).
Release run of the sign-off command     release5   SIGNOFF FAIL: 27 passed, failed only rtl,
                                                   whose open row a release does not allow.
Own checks                              signoff5   Clock table missed the clk_core insertion
                                                   (361.7 ps); skew (57.0 ps) and clk_orx passed.
                                                   SLVT share, utilization, gated share, scan
                                                   shift, bank registers and the X check on the
                                                   RTL and the final netlist passed.
Whole sign-off run                      signoff2   SIGNOFF FAIL (clock-pin slew 64.5 ps at TT
                                                   on 9 pins; rtl open)
Whole sign-off run                      signoff1   SIGNOFF FAIL (hold -7.5 ps at FF, IR drop
                                                   3.16%, clock-pin slew 70.1 ps, slew 342.0 ps)
Whole sign-off run                      route1     SIGNOFF FAIL (setup -29.9 ps, hold -6.2 ps,
                                                   electrical, clocks, sdc, drc)
Hand-off views and their readback       views8     written from run signoff8 and read back;
                                                   slack equal to sign-off's, hold -1.79 ps
                                                   at FF included
Hand-off views and their readback       views5     written from run signoff5 and read back;
                                                   slack equal to sign-off's
Chip-level flat timing                  -          not run
Chip-level IR drop                      -          not run
Current density, dynamic drop           -          not run
SRAM timing beyond the typical views    -          not run (10% derate on the typical views)
ATPG patterns and fault coverage        -          not run
======================================  =========  ================================================

The figures of run signoff10 are in runs/signoff10.rst, those of run
signoff9 in runs/signoff9.rst, those of run signoff8 in runs/signoff8.rst
and those of run signoff5 in runs/signoff5.rst; each figure in these
notes names its run. Release 1.3 is commit 6ddd969, and its sign-off run,
signoff10, built every stage there in one ``make signoff`` from a fresh
clone. Release 1.2 is commit 98f1943, and its sign-off run, signoff9, ran
there on a database whose synthesis to detailed routing are run
signoff8's stages (made at d3bff2d from inputs of the same content) and
whose ECO, finish and GDS stages ran at be9ce3c. The one open item in
signoff/pending is the placed cell count against the specification's
50,000, which the sign-off command does not judge. Run vias1 passed the
sign-off command's grid, routing, drc and ir checks with the sparse rail
vias on signoff7's routed database (1.72% static drop on VDD, 1.61% on
VSS).

``make signoff`` at its default thread counts has run on a machine of 15
cores and 47 GB of memory with 16 GB of swap, which is the machine it is
known to need. The detailed
router at 8 threads peaked at 32.3 GB in run signoff7, with the rail
vias 288 nm apart, against 42.9 GB in run signoff5 with pdngen's dense
rail vias, and at 31.9 GB in run signoff8. The ECO stage's routing, 46.2 GB
in signoff5, peaked at 32.0 GB in signoff8 and 32.6 GB in signoff9
(process high-water mark, sampled every 20 s). In run signoff10 the
detailed router peaked at 32.5 GB and the ECO stage's routing, with 137
delay cells, at 32.3 GB, sampled the same way (31.8 and 31.5 GB in the
router's log). The area flow's ``make signoff`` (run signoff12, ROUTE_CORES=12, a
machine of 15 cores and 47 GB without swap) peaked at 30.8 GB in the
detailed router's log and 31.1 GB in the ECO stage's routing, and took
4 h 57 min from synthesis to the sign-off verdict. A second sign-off run
on the same build beside it and the own checks ran the machine out of
memory, and that second run was killed.
