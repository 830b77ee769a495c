.. ---------------------------------------------------------------------------
.. views1.rst  Hand-off views of the route1 database and their readback
.. ---------------------------------------------------------------------------

===================================================
Run views1: hand-off views of the route1 database
===================================================

This run wrote the hand-off views of the final database of run route1 with
``make views`` (flow/views.mk, flow/scripts/views*.tcl and
scripts/views_gds.py) and read every view back. BUILD_DIR pointed at a
folder holding the route1 outputs (6_final.odb, 6_final.gds) and
VIEWS_SIGNOFF_DIR at the sign-off folder of run route1, whose parasitics
and report.json were taken. Every OpenROAD session ran at one thread, two
side by side. The 13 sessions that write the views took about 25 minutes and
the readback about 15 minutes.

1 Views
=======

The views written into ``$(BUILD_DIR)/views`` are listed in the following
table.

====================  ============================================  ==========
File                  Content and source                            Size
====================  ============================================  ==========
dpd.gds               layout, copy of 6_final.gds                   185.4 MB
dpd.lef               abstract, write_abstract_lef                  46 kB
                      -bloat_occupied_layers
dpd.v                 netlist without physical-only cells           16.8 MB
dpd_pg.v              netlist of every instance with VDD and VSS    32.9 MB
dpd_SS.spef, TT, FF   parasitics of the sign-off run                224.7 MB
                                                                    each
dpd_MODE_CORNER.sdc   constraints as they stand on the final        136-143 kB
                      database, func and shift at SS, TT and FF
dpd_MODE_CORNER.lib   timing model (write_timing_model), func and   217-220 kB
                      shift at SS, TT and FF
readback.txt          results of the readback                       6 kB
====================  ============================================  ==========

The flow's own 6_final.v holds every instance of the database (322,145),
fill, decap and tap cells included, without supply connections. dpd.v
leaves out the core cells that have no timing view, and dpd_pg.v keeps them
with their supply pins for LVS. The instances left out of dpd.v are counted
in the following table.

===========================  =========
Kind                         Instances
===========================  =========
Decap (DECAPx1 to x10)       94,253
Filler (FILLER, FILLERxp5)   81,037
Tap (TAPCELL)                6,612
Total                        181,902
===========================  =========

The three SPEF files of run route1 are byte-identical, because the sign-off
run extracts once with the platform's single-corner rules. The corners of
the views therefore differ in their cell libraries only.

2 Abstract
==========

The abstract has the die outline of 273.294 um by 185.760 um and blocks M1
to M9 over the whole outline, except where a pin is. The signal pins are
counted by edge in the following table. Every signal pin has a shape on
the outline.

=====  =====  ====
Edge   Layer  Pins
=====  =====  ====
South  M5     144
North  M5     1
West   M4     66
East   M4     66
=====  =====  ====

write_abstract_lef writes the supply pins. VDD and VSS are USE POWER and
USE GROUND pins with 25 M9 straps each (1.6 um wide, y = 2.151 to
183.609 um). The M8 straps are not pins, because the power grid makes its
pins on M9 only, and they lie under the M8 obstruction. Without
-bloat_occupied_layers the abstract holds every shape of the routing as an
obstruction (2.3 MB).

3 Timing models
===============

Each model was written in a session with one corner's libraries loaded,
the extracted parasitics and the mode's constraints read with
clock_tree_built set to 1. The func models have 433 arcs (162 setup, 154
hold, 111 clock to output, and a minimum and maximum clock tree path for
each clock), and the shift models 439 (165 setup, 157 hold). The clock tree
paths of the func models are given in the following table (rise, ps).

=========  ====  =============  =============  =============
Clock      Path  SS             TT             FF
=========  ====  =============  =============  =============
clk_core   min   340.7          255.3          207.8
clk_core   max   475.5          369.3          308.7
clk_orx    min   94.8           76.2           65.7
clk_orx    max   147.6          116.8          101.2
pclk       min   45.7           34.5           28.3
pclk       max   57.3           44.2           37.5
=========  ====  =============  =============  =============

The clk_core maximum of 475.5 ps at SS is above the 350 ps given in the
Lauenburg-DPD Integration Notes, section 3, as the clock table of run
route1 found. The models are estimates. The SRAM macros have a typical
view only, which stands at every corner. Each model says so in a header
comment.

The models hold none of the derates and clock uncertainties of the mode
constraints. Models written in the same session after the uncertainties
were set to 0, then after the derates were also set to 1.0, and in a new
session with both were identical to the first but for the library name.
A parent must therefore apply its own derates, including the 10% on the
SRAM delays.

write_timing_model adds the delay of a driving cell on a clock port to
every arc. Written from the full func constraints at SS, the clk_core tree
paths came out at 367.2 and 503.7 ps instead of 340.7 and 475.5 ps, and
the tx_out_a_data[0] output arc at 536.4 instead of 508.1 ps (1.44 fF). The
models are therefore written from copies of the constraints without
set_driving_cell, made in ``$(BUILD_DIR)/views_work``.

write_timing_model gives the supply ports as plain input pins. The script
turns them into pg pins (primary_power and primary_ground) on a voltage map
at the library's nominal voltage.

4 Constraints
=============

The port budgets of the constraints count from the register nearest the
mean clock arrival, which differs between corners. The constraints are
therefore written for each mode and corner. A first trial wrote one file
for each mode at SS, and at FF its readback gave a worst setup slack of
264.1 ps and hold of -0.3 ps, against 257.8 ps and -6.2 ps with the
constraints written at FF (worst hold path from scan_in[2] to
u_capture.txref_b_wdata[24]_reg).

5 Readback
==========

Each view was read once by the tool that takes it. A read error, a missing
file or any warning while a view is read fails the readback. The results
are given in the following table.

====================  ==========================  ===============================
View                  Read by                     Result
====================  ==========================  ===============================
dpd.gds               KLayout                     one top cell dpd, extent equal
                                                  to the outline, SRAM cells
                                                  empty
dpd.lef               OpenROAD, with the          277 signal pins on the edges,
                      technology LEF              VDD and VSS on M9
dpd_pg.v              OpenROAD, with the cell     322,145 instances, every supply
                      and macro LEF               pin on VDD or VSS
dpd_MODE_CORNER.lib   OpenROAD, one session each  166 inputs, 111 outputs, VDD
                                                  and VSS pg pins, the pins equal
                                                  those of the abstract
dpd.v, SPEF, SDC      OpenSTA, one session for    140,243 instances, no unknown
                      each mode and corner        cell, every driver with loads
                                                  annotated
====================  ==========================  ===============================

OpenSTA leaves 1,712 drivers unannotated at every corner, and none of them
has a load: 1,581 dummy clock loads, the read bits 96 to 127 of the four
256x128 SRAMs, and the input ports apb_paddr[1:0] and apb_penable.
apb_penable has no load in the netlist.

The worst slacks of the OpenSTA readback against the figures of the
sign-off run route1 are given in the following table (ps). The sign-off
run's figures for func setup at SS and func hold at FF must agree within
1 ps, and the others are listed for comparison.

=====  ======  ========  ========  ========  ========
Mode   Corner  Setup     Sign-off  Hold      Sign-off
=====  ======  ========  ========  ========  ========
func   SS      -29.89    -29.89    -0.79     -0.79
func   TT      197.67    197.67    -3.28     -3.28
func   FF      257.76    295.92    -6.19     -6.19
shift  SS      151.28    151.28    -0.79     -0.79
shift  TT      327.84    327.84    -3.28     -3.28
shift  FF      416.02    416.02    -6.19     -6.19
=====  ======  ========  ========  ========  ========

Every figure agrees but func setup at FF. The readback's worst path there
ends at scan_out[0] (output delay 0 in func mode), and the sign-off run's
setup report of func at FF lists no path to scan_out. The session that
wrote dpd_func_FF.sdc from the committed constraints on the database gave
the same 257.8 ps, so the views reproduce the flow's own figure. The cause
of the sign-off run's higher figure was not looked into.

6 Checks seen to fail
=====================

The readback was run on a copy of the views with dpd.gds removed, dpd.v
replaced by 6_final.v and dpd_shift_FF.lib cut after 100,000 bytes. It
exited with an error and reported each fault, as listed below.

* dpd.gds: ``read error: Unable to open file``
* dpd_shift_FF.lib: ``[ERROR STA-0164] ... line 3432, syntax error``
* dpd.v in all six OpenSTA sessions: ``linked with 15 warnings, first:
  Warning 198: ... module DECAPx10_ASAP7_75t_L not found``

The parasitics are copied only if the sign-off run's file exists and is
newer than the database. A sign-off folder without parasitics stopped make
with ``No rule to make target``, and a SPEF dated before the database
stopped it with ``older than ... 6_final.odb``.

7 Not checked
=============

The abstract was not placed or routed in a parent design, so pin access
past the obstructions is unchecked. The timing models were not compared
path by path with the netlist in a parent context, and no other STA tool
read them. dpd_pg.v was not run through LVS, and the GDS view, a
byte-identical copy of 6_final.gds, was not checked for DRC beyond the
sign-off run. The SRAM layouts are not in the GDS and must be merged at
chip level. The views were written from the route1 database, not from a
final database after ``make signoff``.
