.. ---------------------------------------------------------------------------
.. runs.rst  Table of the implementation runs
.. ---------------------------------------------------------------------------

===================
Implementation runs
===================

Every run that decided something is listed in the following table. Timing is
at SS with 5% derates and 25 ps of clk_core uncertainty; hold is the worst
of SS, TT and FF. Route2's routed
row is the first ECO stage's own extraction before repair, with the rebuilt
clk_orx nets not yet routed. Its ECO row is the ECO stage of commit c5a5a15
(threshold swaps only) run on route2's routed database. Its signoff row is
the sign-off command on the database of the ECO stage of commit 3e80497,
which ran without the drc, power, ir, rtl and mutants checks (n/j: not
judged). Placement runs have
ideal clocks, as the place stage reports it. Run route1 gives global-route
figures in its grt row and the sign-off command's figures on the extracted
final database in its signoff row. Cell area is that of the standard cells
without fill.

=========  =======  =========  ========  ========  ========  ========  ===  ==========
Run        Commit   Stage      WNS (ps)  TNS (ps)  Hold      Overflow  DRC  Cell area
=========  =======  =========  ========  ========  ========  ========  ===  ==========
place1     a254d86  placement  -299.3    -158,551  not read  not read  -    21,040 um2
place2     9678af1  placement  -25.0     -33.1     +19.3 ps  0.0985    -    20,899 um2
ci1        2227120  placement  -25.0     -33.1     not read  not read  -    not read
route1     27466f7  grt        -34.3     -946.6    +8.1 ps   0         -    20,644 um2
route1     27466f7  signoff    -29.9     -614.6    -6.2 ps   0         466  20,644 um2
ci2        ac40b84  placement  -25.0     -33.1     not read  not read  -    not read
route2     efdbfd9  CTS        +9.0      0.0       +9.8 ps   -         -    not read
route2     efdbfd9  grt        -0.9      -2.0      +10.0 ps  0         -    not read
route2     efdbfd9  routed     -13.9     -33.5     -11.9 ps  0         -    not read
route2     c5a5a15  ECO        +4.1      0.0       +4.8 ps   0         -    not read
route2     efdbfd9  signoff    +0.4      0.0       +4.8 ps   0         n/j  not read
junc1      patch    CTS        -7.6      -69.2     +6.4 ps   -         -    not read
junc2      patch    CTS        +6.9      0.0       +8.2 ps   -         -    not read
signoff1   4963aff  CTS        +6.9      0.0       +8.2 ps   -         -    not read
signoff1   4963aff  grt        -3.3      not read  +7.9 ps   0         -    not read
signoff1   c5a5a15  routed     -20.4     -185.7    -7.5 ps   0         -    not read
signoff1   c5a5a15  ECO        +2.0      0.0       -7.5 ps   0         -    not read
signoff1   c5a5a15  signoff    +2.0      0.0       -7.5 ps   0         0    19,934 um2
ecohold    31287bf  ECO        +5.3      0.0       +2.3 ps   0         -    not read
signoff2   5a0158e  CTS        +7.7      0.0       +8.2 ps   -         -    not read
signoff2   5a0158e  grt        +1.0      not read  +4.4 ps   0         -    not read
signoff2   31287bf  routed     -5.0      -13.5     +0.6 ps   0         -    not read
signoff2   31287bf  ECO        +3.4      0.0       +0.6 ps   0         -    not read
signoff2   31287bf  signoff    +3.4      0.0       +0.6 ps   0         0    19,918 um2
signoff3   177771f  ECO        +3.4      0.0       +1.9 ps   0         -    not read
leafgap1   patch    CTS        +9.9      0.0       +7.7 ps   -         -    not read
leafgap1   patch    grt        -1.5      -1.5      -1.4 ps   0         -    not read
leafgap2   patch    CTS        +5.4      0.0       +7.0 ps   -         -    not read
signoff4   177771f  CTS        +7.7      0.0       +8.2 ps   -         -    not read
signoff4   177771f  grt        +1.0      not read  +4.4 ps   0         -    not read
ci6        ab02868  placement  -25.0     -33.1     not read  not read  -    not read
signoff5   ab02868  CTS        +7.7      0.0       +8.2 ps   -         -    not read
signoff5   ab02868  grt        +1.0      not read  +4.4 ps   0         -    not read
signoff5   ab02868  routed     -5.0      -13.5     +0.6 ps   0         -    not read
signoff5   ab02868  ECO        +3.4      0.0       +1.9 ps   0         -    not read
signoff5   ab02868  signoff    +3.4      0.0       +5.9 ps   0         0    19,918 um2
ci7        fdd6c7e  placement  -25.0     -33.1     not read  not read  -    not read
ci8        e0ac20f  placement  -25.0     -33.1     not read  not read  -    not read
leafround  patch    CTS        +10.7     0.0       +7.6 ps   -         -    not read
leafround  patch    grt        -4.7      not read  +9.5 ps   0         -    not read
shared1    patch    CTS        +7.1      0.0       +8.2 ps   -         -    not read
shared1    patch    grt        -5.0      -37.3     +1.7 ps   0         -    not read
dataflow1  patch    placement  +1.4      0.0       not read  not read  -    not read
dataflow1  patch    CTS        +4.9      0.0       +8.4 ps   -         -    not read
rtl22      e78d39b  placement  -3.1      -3.1      not read  not read  -    not read
signoff6   45b9644  placement  -3.1      -3.1      not read  not read  -    not read
signoff6   45b9644  CTS        +4.4      0.0       +11.0 ps  -         -    not read
treevt     561c847  CTS        +4.8      0.0       +10.4 ps  -         -    not read
ci9        45b9644  placement  -3.1      -3.1      not read  not read  -    not read
ci10       a999f87  placement  -3.1      -3.1      not read  not read  -    not read
signoff7   561c847  placement  -3.1      -3.1      not read  not read  -    not read
signoff7   181c8e8  CTS        +5.5      0.0       +10.4 ps  -         -    not read
signoff7   181c8e8  grt        -70.8     -1,058.5  -9.8 ps   0         -    not read
signoff7   181c8e8  routed     not read  not read  not read  0         -    not read
repeat1    patch    CTS        +5.6      0.0       +10.1 ps  -         -    not read
repeat1    patch    grt        0.0       0.0       +12.0 ps  0         -    not read
signoff8   d3bff2d  placement  -3.1      -3.1      not read  not read  -    not read
signoff8   d3bff2d  CTS        +5.6      0.0       +10.1 ps  -         -    not read
signoff8   d3bff2d  grt        0.0       0.0       +12.0 ps  0         -    not read
signoff8   d3bff2d  routed     -8.5      -23.4     -1.8 ps   0         -    not read
signoff8   c3c83e5  ECO        +2.0      0.0       -1.8 ps   0         -    not read
signoff8   c3c83e5  signoff    +2.0      0.0       -1.8 ps   0         0    19,945 um2
ci11       ed608fc  placement  -3.1      -3.1      not read  not read  -    not read
ci12       01046df  placement  -3.1      -3.1      not read  not read  -    not read
ci13       1b0f47d  placement  -3.1      -3.1      not read  not read  -    not read
ci14       98f1943  placement  -3.1      -3.1      not read  not read  -    not read
ci15       4a444b7  placement  -3.1      -3.1      not read  not read  -    not read
ci16       709c820  placement  -3.1      -3.1      not read  not read  -    not read
hold4      5fa2411  routed     -11.4     -61.3     +6.5 ps   0         -    not read
hold4      5fa2411  ECO        +2.4      0.0       +6.5 ps   0         -    not read
hold4      5fa2411  signoff    +2.4      0.0       +6.5 ps   0         0    19,955 um2
signoff9   be9ce3c  routed     -8.5      -23.3     +2.8 ps   0         -    not read
signoff9   be9ce3c  ECO        +2.0      0.0       +2.8 ps   0         -    not read
record9    be9ce3c  signoff    +2.0      0.0       +2.8 ps   0         0    19,946 um2
signoff9   98f1943  signoff    +2.0      0.0       +2.8 ps   0         0    19,946 um2
signoff10  6ddd969  placement  -3.1      -3.1      not read  not read  -    not read
signoff10  6ddd969  CTS        +5.6      0.0       +10.1 ps  -         -    not read
signoff10  6ddd969  grt        0.0       0.0       +12.0 ps  0         -    not read
signoff10  6ddd969  routed     -11.4     -61.3     +6.5 ps   0         -    not read
signoff10  6ddd969  ECO        +2.4      0.0       +6.5 ps   0         -    not read
signoff10  6ddd969  signoff    +2.4      0.0       +6.5 ps   0         0    19,955 um2
units1     52282da  placement  -3.1      -3.1      not read  not read  -    19,488 um2
area2      patch    placement  -89.8     -5,209.8  not read  not read  -    16,307 um2
area4      patch    placement  -59.9     -1,145.4  not read  not read  -    16,570 um2
area4      patch    CTS        +4.7      0.0       +11.5 ps  -         -    not read
area4      patch    grt        +0.2      0.0       +12.0 ps  0         -    not read
ci17       bc77651  placement  -97.9     -2,990.7  not read  not read  -    not read
ci18       7437a15  placement  -97.9     -2,990.7  not read  not read  -    not read
signoff11  bc77651  placement  -97.9     -2,990.7  not read  not read  -    16,570 um2
signoff11  bc77651  CTS        +5.2      0.0       +11.6 ps  -         -    not read
signoff11  bc77651  grt        -2.7      -15.0     +11.9 ps  0         -    not read
signoff11  bc77651  routed     -40.2     -316.0    -0.1 ps   0         -    not read
units2     b8215e9  synthesis  not read  not read  not read  not read  -    16,559 um2
signoff12  b8215e9  placement  -97.9     -2,990.7  not read  not read  -    16,570 um2
signoff12  b8215e9  CTS        +5.2      0.0       +11.6 ps  -         -    not read
signoff12  b8215e9  grt        +2.0      0.0       +11.9 ps  0         -    not read
signoff12  b8215e9  routed     -23.9     -100.9    +7.1 ps   0         -    not read
signoff12  b8215e9  ECO        +2.1      0.0       +7.1 ps   0         -    not read
signoff12  b8215e9  signoff    +2.1      0.0       +7.0 ps   0         0    17,365 um2
treem5     patch    CTS        +5.1      0.0       +11.5 ps  -         -    not read
treem5     patch    grt        -37.4     not read  +12.0 ps  not read  -    not read
signoff13  fe14f2a  placement  -15.4     -81.4     not read  not read  -    not read
signoff13  fe14f2a  CTS        +5.4      0.0       +11.0 ps  -         -    not read
signoff13  fe14f2a  grt        -97.1     -1,216.2  +8.0 ps   0         -    not read
grthold1   patch    grt        +9.6      not read  +8.0 ps   not read  -    not read
vtswap1    patch    grt        +3.2      not read  +8.0 ps   not read  -    not read
signoff14  cf8a4ec  placement  -15.4     -81.4     not read  not read  -    not read
signoff14  cf8a4ec  CTS        +5.4      0.0       +11.0 ps  -         -    not read
signoff14  cf8a4ec  grt        -97.1     -1,216.2  +8.0 ps   0         -    not read
signoff14  cf8a4ec  routed     -62.1     -458.0    +7.1 ps   0         -    not read
signoff14  cf8a4ec  ECO        +2.3      0.0       +7.1 ps   0         -    not read
signoff14  8ce0912  signoff    +2.3      0.0       -3.2 ps   0         0    17,279 um2
modehold1  91297c1  pin        +2.3      not read  -3.2 ps   not read  -    not read
signoff16  9074ae3  placement  -15.4     -81.4     not read  not read  -    not read
signoff16  9074ae3  grt        -97.1     -1,216.2  +8.0 ps   0         -    not read
signoff16  9074ae3  ECO        +2.3      0.0       +7.1 ps   0         -    not read
signoff16  9074ae3  hold       +2.35     not read  -3.2 ps   not read  -    not read
signoff16  9074ae3  signoff    +2.3      0.0       +6.7 ps   0         0    17,279 um2
=========  =======  =========  ========  ========  ========  ========  ===  ==========

Run signoff1 is ``make signoff`` in a clean clone, with attempt C of the
clock tree in the flow (signoff1.rst). Run signoff2 is ``make signoff`` in a
clean clone with the fixes of signoff1's misses (signoff2.rst); run record2
is ``signoff run --record`` beside it on the same build, which wrote
signoff.csv. Run signoff3 is ``make signoff`` at commit 177771f in signoff2's
clone, where only the ECO stage (with its new clock step, which moved 11
register clock pins to nearer leaves and routed five leaf nets again) and
the later stages ran again (signoff3.rst); its routed figures equal
signoff2's. The machine was replaced while its sign-off run ran, so its
build was lost and its verdict was not seen; run record3 is ``signoff run
--record`` beside it, whose rtl check reported 501 of 17,127 registers. Run
signoff4 is ``make signoff`` in a clean clone of commit 177771f on that
machine; the machine was shut down during its ECO stage, after the clock
step's routing, so it has no final database and no verdict, and every
figure it printed to that point equalled signoff3's. Run signoff5 is
``make signoff`` in a clean clone of commit ab02868, whose flow files equal
177771f's, on a faster machine: SIGNOFF OPEN with 27 checks passed and
only rtl open on its 'tool:' row, in 3 h 34 min from the clone to the
verdict (signoff5.rst). Its ECO row is the ECO stage's own view (SS and FF
in one session, scan_en free); its signoff row gives the sign-off
command's hold at FF. Run record5 is ``signoff run --record`` beside it on
the same build, which wrote signoff.csv. Run
leafgap1 is the tree, CTS and global-route stages with leafgap1.patch (a
leaf split also at a gap of more than 12 um between two groups of its
registers) on the scan database of run signoff4, judged at global routing
and not taken into the flow (leafgap1.rst). Run leafgap2 is the tree and
CTS stages with leafgap2.patch (the smaller group moved to near leaves
instead), judged at CTS and not taken into the flow either (leafgap1.rst,
section 4). Run ecohold is the ECO stage of commit 31287bf (hold by
capture-side clock-buffer swaps) on signoff1's routed database with that
run's extraction and setup swaps (signoff2.rst, section 5). Run ci4 is
.ci/run on a clean clone of commit 31287bf with an empty HOME, beside
signoff2's global and detailed routing: 6 steps passed in 26 minutes
(function 482 s, flow 1,340 s, then sdc 179 s, floorplan 16 s and early
243 s). Run ci6 is the same on a clean clone of commit ab02868, on a
faster machine and beside the synthesis, placement, scan and tree stages
of run signoff5: 6 steps passed in 878 s, 14.6 minutes (function 351 s,
flow 748 s, then sdc 89 s, floorplan 7 s and early 129 s). The records are place1.rst,
place2.rst, route1.rst and route2.rst, with the
scan shift simulation in scan_shift.rst (run scan1), the project's own
checks in own_checks.rst, the hand-off views in views1.rst (route1), views2.rst (signoff1), views3.rst (signoff2) and views5.rst (signoff5) and the
examination of the rtl check in rtl_check.rst. Runs junc1 and junc2 are
attempts B and C of the clock tree, junction1.rst and junction2.rst, made
with junction1.patch and junction2.patch against commit ac40b84 on the
placement of run route2. Run ci1 is make ci on a
clean clone at 4 threads: 6 steps passed, 0 failed, with the early sign-off
run passing lock, placement, constrained, exceptions and sdc. Run ci2 is
.ci/run on a clean clone of commit ac40b84 with an empty HOME, with the
function checks and the flow side by side: 6 steps passed in 26 minutes
(function 548 s, flow 1,314 s, then sdc 193 s, floorplan 13 s and early
251 s side by side). Run ci3 is the same on a clean clone of commit 524cf80:
6 steps passed (function 535 s, flow 1,171 s, then sdc 138 s, floorplan
11 s and early 184 s side by side). The picture of run place2 is layout_place.png and that
of run route1 is layout_route.png. layout_regions.png, made by
scripts/layout_regions.py from the final database of run signoff2, shows the
cells by clock region, the macros, the regional gates and the clk_core trunk.

Run release1 is ``signoff run signoff/dpd.toml --release --out
build/signoff/release`` on run signoff2's build at commit 47b2185, beside
run views3 (46 minutes): SIGNOFF FAIL, 27 passed, failed rtl and clocks,
the two open pending rows, which a release does not allow; the record check
passed on the figures that run record2 wrote. Its rtl check reported 501 of
17,127 registers.

Run rtl16 is the rtl check alone (``signoff run --only rtl``, signoff
1.6d) on route1's final netlist, tried again after the sign-off command's
update: it failed as before, 503 of 17,128 registers (1,410 s). Run rtl17
is the same check tried again (signoff 1.6d) on the final netlist of run
signoff1: 501 of 17,127 registers, the same pairing of the coefficient
banks (runs/rtl_check.rst), 1,340 s.

Run release5 is ``signoff run signoff/dpd.toml --release --out
build/signoff/release`` on run signoff5's build, with the signoff.csv of
run record5, beside run views5 and CI run ci7 (53 minutes): SIGNOFF FAIL,
27 passed, failed only rtl, the open 'tool:' row that a release does not
allow; clocks and record passed. Run views5 is ``make views`` on run
signoff5's build: every view written and read back, 44 pass lines, slack
equal to sign-off's (views5.rst). Run ci7 is .ci/run on a clean clone of
commit fdd6c7e with an empty HOME, beside runs views5 and release5:
6 steps passed in 1,437 s, 24 minutes (function 589 s, flow 1,251 s, then
sdc 163 s, floorplan 13 s and early 185 s); the load of the two runs
beside it slowed it against ci6's 14.6 minutes. Run ci8 is the same on a
clean clone of commit e0ac20f with nothing else running: 6 steps passed in
1,037 s, 17.3 minutes (function 410 s, flow 901 s, then sdc 99 s,
floorplan 8 s and early 135 s).

Runs rtl18 to rtl22 are the rtl check alone (``signoff run --only rtl``,
signoff 1.6d) on synthesized netlists, each read from a database that
OpenROAD wrote from 1_synth.v, while synthesis was changed to keep the
RTL's register names. With the arrays mapped before the memory pass, run
rtl18 failed 116 of 17,133 registers, and with the flops named again
after flattening, run rtl19 failed 117 of 17,108. With tx_last_pass[1]
kept, run rtl20 failed 116 of 17,114, all in two term-unit multipliers.
With re_b kept apart from im_b, runs rtl21 and rtl22 passed, 17,127 of
17,128 registers proved. Run rtl22 is make synth at commit e78d39b,
whose netlist equals rtl21's. The gatesim check passed 24 of 24 items on
it (469 s), and make place on it gave the placement row rtl22 above. They
are recorded in The rtl check and its register pairs, sections 7 to 11.

Run leafround is the tree, CTS and global-route stages with
leafround.patch (leaf delay chains rounded down, at most 3 ps past the
balance target) on the scan database of run signoff5, judged at global
routing and not taken into the flow: the CTS estimate of the insertion
fell from 359.2 to 349.1 ps, but the clock table on global-routing
parasitics read 399.7 against 397.7 ps (leafround.rst).

Run routemem is the start of the detailed routing at 8 threads on copies of
run signoff5's global-route and routed databases, each part stopped at
30 GB or earlier. The router keeps each finished tile's DRC data until its
batch of a quarter of the die is done, and the power grid's M1 to M2 via
arrays make up about 40% of it. The ECO clock step's routing moved into a
session of its own, which held 3.2 to 3.5 GB less at every step it reached
(routemem.rst).

Run shared1 is the tree, CTS and global-route stages of commit b1a608e
(SLVT trunk, junction and CTRL stand-in, ICGx2_ASAP7_75t_SL gates) on the
scan database of run signoff5. The tree stage's balance target fell from
349.2 to 324.6 ps (shared1.rst). The change went into the flow.

Run dataflow1 is attempt D of the clk_core insertion, a floorplan by data
flow (capture macros in the north-west corner, vector macros beside the
covariance row, dataflow1.patch on b1a608e), run from signoff5's netlist to
the global-route stage and stopped in its repair. COV spread further and
the balance target rose to 337.2 ps, so it was not taken (dataflow1.rst).

Run signoff6 is ``make signoff`` in a clean clone of commit 45b9644 (new
synthesis, SLVT shared clock path, 12 ps hold margin, sparse rail vias),
stopped in global routing after its tree stage aimed at 357.2 ps. Run
treevt is the tree stage on signoff6's scan database with the regional
trees in SLVT, which aimed at 320.3 ps; variant C, with the delay chains
in SLVT too, went into the flow at commit 561c847 (treevt.rst).

Run signoff7 is ``make signoff`` in a clean clone of commit 561c847, with
an empty HOME and a plain build/ folder, stopped in global routing and
resumed at commit 181c8e8 (no long-wire repair in the CTS stage) from the
CTS stage on. It routed clean and was ended in the ECO stage (signoff7.rst). Run repeat1 is the tree, CTS and global-route stages of
181c8e8 with tree repeaters on edges over 100 um, on signoff7's scan
database; the change went into the flow at commit 188a014 (repeat1.rst).

Run vias1 is the finish and GDS stages of commit d3bff2d on run
signoff7's routed database, and the sign-off command's grid, routing, drc
and ir checks on it: all passed with the M1-M2 rail vias 288 nm apart, at
1.72% static drop on VDD (vias1.rst). Run signoff8 is ``make signoff`` in
a clean clone of commit d3bff2d (tree repeaters of run repeat1), resumed
in the same clone at commits ed608fc and c3c83e5 after two faults of the
ECO stage's clock step. It routed clean, and the clock table on a hand
extraction of its routed database reads 324.7 ps of clk_core insertion and
41.3 ps of skew (signoff8.rst). Its routed row is the ECO stage's own
extraction after the clock step, before repair. Its sign-off run ended
SIGNOFF FAIL with 27 checks passed, slack failing on one hold endpoint at
FF (-1.8 ps) and record on power and the excepted endpoints; all seven own
checks passed, the clock table at 324.7 ps and 41.3 ps. Run release8 is
``signoff run --release`` on the same build, with the same verdict. Run
ci11 is ``.ci/run`` on a clean clone of ed608fc with an empty HOME: 6 of 6
passed in 1,174 s; run ci12 the same on 01046df, 6 of 6 in 1,274 s beside
signoff8's ECO stage, and run ci13 on 1b0f47d, 6 of 6 in 1,004 s.

Run hold1 read hold at FF with OpenSTA on signoff8's final database (the
sign-off parasitics) and on its routed database (the ECO clock step's
extraction): -1.79 ps on the same endpoint in both, and 16 endpoints
under 6 ps. Run hold2 ran the ECO clock step's second session with the
data-side hold repair on signoff8's routed database (hold2.rst). Run
signoff9 continues signoff8's clone: the ECO, finish and GDS stages of
commit be9ce3c (data-side hold repair) on signoff8's routed database,
then run record9, ``signoff run --record`` on that build, which wrote
signoff.csv, then ``make signoff`` at the release commit 98f1943, which
rebuilt nothing (signoff9.rst). Its routed row is the ECO stage's own
extraction after the clock step, before repair. Its sign-off run ended SIGNOFF PASS with 29
checks passed, and all seven own checks passed (clock table 324.7 ps and
42.2 ps); run release9, ``signoff run --release`` on the same build, gave
the same verdict. Release 1.2 is commit 98f1943. Run views9 is ``make views`` on that build:
every view read back, with OpenSTA's slack equal to sign-off's. Run
ci14 is ``.ci/run`` on a clean clone of 98f1943 with an empty HOME: 6 of
6 passed in 1,124 s. Run hold4 ran the ECO stage of commit 5fa2411
(hold targets raised on the leaves that clock moves change) by hand on
signoff8's routed database, the finish and GDS recipes by hand, and the
sign-off command on the result: SIGNOFF PASS with hold +6.515 ps at FF
(hold4.rst), and all seven own checks passed on it. It is not a make
signoff. Run ci15 is ``.ci/run`` on a clean clone of 4a444b7 with an
empty HOME: 6 of 6 passed in 994 s. Run ci16 is the same on a clean
clone of 709c820, after run signoff10: 6 of 6 passed in 612 s.

Run signoff10 is one ``make signoff`` in a fresh clone of commit 6ddd969,
with an empty HOME and a plain build/ folder, that built every stage from
synthesis to GDS and ended SIGNOFF PASS (signoff10.rst). Its rows up to
grt equal signoff8's, and its routed, ECO and signoff rows equal run
hold4's; the synthesized netlist and the databases up to detailed routing
have signoff8's MD5 sums, and the ECO database and the final netlist
hold4's. Run release10, ``signoff run --release`` on the same build, gave
the same verdict. Release 1.3 is commit 6ddd969. Run views10 is ``make
views`` on that build: every view read back, slack equal to sign-off's.

Run units1 is the synthesis and placement of 52282da (the 1.3 flow) on a
new machine, with the unit report and one multiplier synthesized alone
(units1.rst). Its placement row equals signoff10's. Runs area1 to area4
judged the synthesis for area and the new fixed outline at placement, and
area4's database went on through CTS and global routing on the area2
outline (area1.rst, area2.rst). Its cell area is that of the floorplan
stage at scan size. Runs area3 and area5 (ABC's area script on the full
design, area1.rst) were synthesized and not placed.

Run ci17 is ``.ci/run`` on a clean clone of bc77651 with an empty HOME:
6 of 6 passed in 1,198 s, and run ci18 the same on 7437a15, beside
signoff11's detailed routing: 6 of 6 in 1,664 s. Run signoff11 is ``make signoff`` in a fresh
clone of bc77651 (signoff11.rst); the session ended during its ECO
stage, so it has no verdict. Its routed row is an extraction of the
routed database timed by hand at SS and FF.

Run units2 is the unit report of run units1 on the area flow's synthesis
(units2.rst); its cell area is the report's sum of the units at
synthesized flop size. Run signoff12 is ``make route`` and then ``make
signoff`` in a fresh clone of b8215e9 (signoff12.rst), which failed the
record check alone; run record12 is ``signoff run --record`` on its build,
which passed and wrote signoff.csv. Trial treem5 ran
the tree, CTS and global-route stages of b8215e9 with the clock wires
estimated on M5, on signoff12's scan database (signoff12.rst, section 2),
and was not taken.

Run tests13 is sign-off's bench, mutant and coverage checks on the mend
of PHASE and of the ORx stop (commit fe14f2a) with the tests of commit
a3fbd91, and the bench on the RTL before it (tests13.rst). It has no
layout stage, so it has no row in the table.

Run signoff13 is ``make gds`` in a fresh clone of fe14f2a
(signoff13.rst), cut off in its ECO stage when the machine was shut down.
Trials grthold1 and vtswap1 ran on copies of its databases: grthold1 the
global-route stage without ``-allow_setup_violations`` in its hold repair
(not taken), vtswap1 the ECO stage's threshold swaps on its global-route
database. Run signoff14 is ``make signoff`` in a fresh clone of cf8a4ec,
moved to 0a4bba1 during detailed routing and to 8ce0912 after its first
pin stage failed (signoff14.rst). Its stages to detailed routing repeated
signoff13's figures exactly. Its signoff row is the sign-off command on
the final database, which failed on hold in shift mode (-3.2 ps at FF)
and on the record's excepted endpoints.

Trial modehold1 ran the selection sessions of the hold stage (commit
91297c1) on signoff14's pin-stage database (modehold1.rst). Its pin row is
that database read with each mode's constraints and one corner at a time,
parasitics first, as sign-off reads it; its routing was stopped for
memory and not read.

Run signoff15 is ``make pin`` and then ``make signoff`` in a fresh clone
of 5931a70, moved to 91297c1 (the hold stage) during detailed routing. Its
detailed routing ended clean with signoff14's violation counts after each
iteration. The session ended during its ECO stage and its build folder
was not kept, so it has no verdict, no record and no row in the table.

Run signoff16 is ``make signoff`` in a fresh clone of 9074ae3 with an
empty HOME (signoff16.rst), which ended SIGNOFF PASS with all seven own
checks passing. Its stages to the pin stage repeated signoff14's figures
exactly. Its hold row is the hold stage's selection sessions on the pin-stage
database before the stage's cells: the setup of func mode at SS and the
worst hold (shift mode at FF); the stage then put in nine delay cells. Run
record16 is ``signoff run --record`` on its build, run views16 ``make
views`` on it (views16.rst), and run release16 ``signoff run --release``
on it in its clone moved to 728a0a3 (SIGNOFF PASS, 29 passed; release
1.4), each without a layout stage and so without a row. Its signoff row is the sign-off command on the final database.

The file signoff.csv is generated by ``signoff run signoff/dpd.toml --record``
and holds the main figures of run record16: ``signoff run signoff/dpd.toml
--record --out build/signoff/record16`` on run signoff16's build, which
passed 28 checks (record not applicable) and moved cell area, hold and
setup slack, power, synthesized cells, timed endpoints and wire to that
build's figures. Before it the file held the figures of run record12 (the
build of run signoff12, the area flow), with the exception figures of run
record14b: ``signoff run signoff/dpd.toml --only exceptions --record`` on
run signoff14's build (PASS exceptions, 3 of 3 items, 1,882 s), which
moved the excepted endpoints from 4,982 to 5,008 with the stop
synchronizer of the mend and left the exceptions at 17 and the largest
max-delay at 0.88888 ns; run signoff16's record check passed 18 of 18
against that file. From
commit 98f1943 to the commit after run signoff12's records it held those
of run record9 (the build of run signoff9). Before commit 98f1943
it held those of run signoff5 (written by run record5), against which
signoff8's power and excepted endpoints failed. Run signoff5's own record
check passed 18 of 18 figures against the file that run record2 had
written from signoff2.
