# Lauenburg-DPD

Lauenburg-DPD is the dual-branch digital predistortion engine of an 8T8R
transceiver, one instance per cross-polarized antenna pair and four per die.
Each branch runs a pruned generalized memory polynomial actuator (eight active
terms over three memory taps, with lagging, leading and partner-envelope
coupling terms) on its TX stream at up to 281 MS/s. An adaptation path
captures 256 samples of both branches and of the observation receiver, builds
the 20-term covariance of one branch on two complex MAC lanes, solves it by
conjugate gradients, prunes the terms and loads a shadow coefficient bank
that swaps in at the next frame boundary. The block is ASAP7 at 1.125 GHz,
implemented flat as level `dpd`, with ten SRAM macros and a regionally gated
clk_core.

![Final layout of run signoff16 (release 1.4) by clock region, with the macros, the regional gates and the clk_core trunk, drawn by scripts/layout_regions.py](runs/layout_signoff16.png)

The block specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review record is
[doc/design_review.rst](doc/design_review.rst), the test plan is
[doc/verification.rst](doc/verification.rst) and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

## Targets and results

The targets and the measured results are listed below. Each figure names the
run and the commit of the flow that made it; the runs are recorded in
[runs/](runs/). Run signoff16 ([runs/signoff16.rst](runs/signoff16.rst)) is
one `make signoff NUM_CORES=4 ROUTE_CORES=12` in a fresh clone of commit
9074ae3, with an empty HOME and a plain build/ folder, which built every
stage from synthesis to GDS and ended SIGNOFF PASS. The RTL and every flow
input of 9074ae3 are those of the head of main.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput per branch | 4 cycles per sample | 4.000 at the func clocks | signoff16 bench, 9074ae3 |
| TX latency | at most 24 cycles | 23 | signoff16 bench, 9074ae3 |
| Update time | at most 55,000 cycles | 45,844 in the workload | signoff16 bench, 9074ae3 |
| Line and branch coverage | at least 90% | 99.7% and 99.5% | signoff16, 9074ae3 |
| Mutants | 85% of 30, 70% of 20 control | 100% and 85% | signoff16, 9074ae3 |
| Placed cells | about 50,000 | 132,374 (missed) | signoff16, 9074ae3 |
| Synthesized cells, planned size 100,000 x 1.5 | at most 150,000 | 127,567 | signoff16, 9074ae3 |
| Starting utilization | 56% | 55.68% (57.30% final) | signoff16, 9074ae3 |
| Outline | 3:2, long side east-west, die at most 50,768 um2 | 258.282 x 174.960 um (45,189 um2) | signoff16, 9074ae3 |
| Scan chains | ten, no clock mixed | ten, every chain shifts on the final netlist | signoff16, 9074ae3 |
| Hold buffers after the tree and global routing | as few as the skew allows | 2,732 (2,421 and 311; signoff10 3,781) | signoff16, 9074ae3 |
| Global routing overflow, M2 to M7 | none | 0 | signoff16, 9074ae3 |
| Detailed routing, M2 to M7 | no violation | 0 after 6 iterations, and 0 after each of the ECO, pin and hold stages' rounds | signoff16, 9074ae3 |
| Data-side hold cells after routing | as few as hold needs | 11 BUFx2: 2 of the ECO stage (func mode at FF) and 9 of the hold stage (shift mode at FF and TT, at SE pins) | signoff16, 9074ae3 |
| clk_core insertion, SS | at most 350 ps | 327.8 ps | signoff16 clock table, 9074ae3 |
| clk_core skew, all sinks, SS | at most 80 ps | 46.9 ps | signoff16 clock table, 9074ae3 |
| clk_orx insertion and skew | 350 ps, 80 ps | 259.6 ps, 47.0 ps | signoff16 clock table, 9074ae3 |
| Regional gates clocked together | within 10 ps | 0.5 ps (82.5 to 83.0 ps) | signoff16 clock table, 9074ae3 |
| Setup, SS, both modes | 0 ps | +2.3 ps | signoff16, 9074ae3 |
| Hold, SS, TT and FF, both modes | 0 ps, and 6 ps at FF (review row I23) | +11.2 ps SS, +8.8 ps TT, +6.7 ps FF (shift mode; func +26.7, +16.9, +7.1 ps) | signoff16, 9074ae3 |
| Clock pin slew, TT | at most 60 ps | 41.5 ps, no pin over | signoff16, 9074ae3 |
| Data slew, SS | at most 320 ps | 302.0 ps, no pin over | signoff16, 9074ae3 |
| Port buffers | a buffer at every port | pass | signoff16, 9074ae3 |
| Port registers from mean clock arrival | within 44.4 ps | clk_core 15.2 ps | signoff16, 9074ae3 |
| Gated clk_core flip-flops | at least 85% | 94.55% | signoff16, 9074ae3 |
| SLVT share, final netlist | at most 32% of cells | 4.49% | signoff16, 9074ae3 |
| Four-state reset check | no unknown after reset | 0 errors on RTL and final netlist | signoff16, 9074ae3 |
| Final netlist against the RTL | every register | rtl check passes: 17,134 of 17,135 next states proved equal; 1 of 52,160 compare points (u_solver.bank_rd_slot[3]) rests on 20,000 random cycles, 0 differences in 64 random runs | signoff16, 9074ae3 |
| LVS (metal traced to cell pins) | clean | pass | signoff16, 9074ae3 |
| DRC | no class beyond a stock block's | none, on the 94 of 468 windows that the deck ran | signoff16, 9074ae3 |
| Power, workload at the func clocks | judged | 103.9 mW | signoff16, 9074ae3 |
| Static IR drop | at most 2% per rail | 1.08% VDD, 0.86% VSS | signoff16, 9074ae3 |
| Hand-off views read back | every view | every view read back; OpenSTA slack equal to sign-off's in both modes at SS, TT and FF | views16 on signoff16, 9074ae3 |

The placed cell count misses the specification's 50,000 by a factor of 2.7,
and the count is set by the function. Run units1 measured release 1.3 by
unit: the 53 products (12 in each actuator, 6 in each basis copy, 8 in the
term former, 8 in the lanes and the solver's 32-bit one) take 36% of the
cells, adders 17%, flip-flops 12% and other logic 29%, and one 16-bit
product synthesized alone takes 1,012 logic cells, not the 1,400 that this
README gave before. The RTL already forms every product from radix-4 Booth
rows and 3:2 compressor trees. The area flow of release 1.4 (below)
cuts the cell area by 13% but the placed cells by only 2.6% (17,279 um2
and 132,374 in run signoff16, against 19,955 um2 and 135,866 in run
signoff10), and no choice of
N_TERMS from 6 to 12 changes the count much (run place1).

## Releases

A release is named by a commit. Releases 1.0 and 1.1 are the commits that
first held their README text, with figures from runs at earlier commits;
releases 1.2 and 1.3 are the commits at which their sign-off runs ran, and
release 1.4 the commit at which its release run ran. The releases so far
are listed in the following table. Later commits changed the README and
the records, so the README at a newer commit describes that commit, not
the release.

| Release | Commit | Figures from | Release run |
|---|---|---|---|
| 1.0 | 40e6543 | make signoff run signoff2 at commit 31287bf, views run views3 | release1: SIGNOFF FAIL, rtl and clocks failed |
| 1.1 | 65cf776 | make signoff run signoff5 at commit ab02868, views run views5 | release5: SIGNOFF FAIL, rtl failed |
| 1.2 | 98f1943 | make signoff run signoff9 at commit 98f1943, views run views9 | release9: SIGNOFF PASS |
| 1.3 | 6ddd969 | make signoff run signoff10 at commit 6ddd969 from a fresh clone, views run views10 | release10: SIGNOFF PASS |
| 1.4 | 728a0a3 | make signoff run signoff16 at commit 9074ae3 from a fresh clone, views run views16 | release16: SIGNOFF PASS |

Commit 728a0a3 holds the RTL and every flow input of 9074ae3 unchanged; it
adds the run records of signoff16 and the runs/signoff.csv that run
record16 wrote from signoff16's build.

`signoff run signoff/dpd.toml --release --out build/signoff/release16` on
signoff16's build, in its clone moved to commit 728a0a3 (run release16,
18:58 to 19:19, after the sign-off run) ended:

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A release allows nothing open, and none of the 29 checks had an open item;
the record check passed 18 of 18 figures against the runs/signoff.csv of
run record16. Run release10 on signoff10's build (release 1.3) and run
release9 on signoff9's (release 1.2) gave the same verdict. The release
run on signoff5's build (run release5, at ab02868 with runs/signoff.csv of
65cf776) ended `SIGNOFF FAIL dpd (not signed off): 27 passed; failed:
rtl`, on the rtl check's 'tool:' row (501 of 17,127 registers), and that
on signoff8's build (run release8) `SIGNOFF FAIL dpd (not signed off): 27
passed; failed: slack, record`, as its sign-off run did.

## Status

The design is **signed off** at release 1.4, commit 728a0a3. Run
signoff16, one `make signoff` in a fresh clone of commit 9074ae3 with an
empty HOME and a plain build/ folder (runs/signoff16.rst), built every
stage from synthesis to GDS and ended

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and all seven own checks passed. Run views16 wrote the hand-off views on
its build and read each back (runs/views16.rst), and run record16 renewed
runs/signoff.csv from it. The table above gives its figures, and the
integration notes describe that block. The flow changes, each with its run
record, are listed in runs/runs.rst.

Release 1.4 holds the area flow (commit bc77651, with the fixes of commit
b8215e9), the mend of PHASE and of the ORx stop (commit fe14f2a), the pin
stage (commits cf8a4ec and 8ce0912) and the hold stage (commit 91297c1).
Its changes against release 1.3 are these:

- Synthesis maps with LVT cells from xp5 up (XOR2xp5, XNOR2xp5, MAJIxp5,
  NAND2xp5, AOI21xp5 and the like). The xp33, xp25 and xp2 cells stay out,
  since they rise 1.5 times slower into the same load and took placement
  to -89.8 ps (run area2), and so do INVxp67, NAND2xp67 and NOR2xp67,
  which have their x1 twin's area. Small SLVT cells stay out, because ABC
  takes them wherever they are as small as the LVT ones (25.9% SLVT in
  run area1). Full-adder cells, the operator form of the products and
  ABC's area script were measured and not taken (run area1).
- Adders get Brent-Kung carry networks, and Kogge-Stone only in the lanes,
  the basis polynomials and their square-root steps, whose adders had
  under 70 ps of placed slack in release 1.3 (run units1).
- ABC's delay target is the period less the flop's clock-to-output, its
  setup and the uncertainty (752 ps).
- Hold repair before routing may use the HB delay cells.
- The outline is fixed in the settings: a core of 253.962 by 170.640 um
  and a die of 258.282 by 174.960 um (45,189 um2, against 50,767 um2), the
  56% outline of run area4's synthesized area, so a later synthesis no
  longer moves the die. The capture macros stand at the north-west beside
  the regenerating basis, and each TX window is split by branch
  (doc/spec.rst, sections 6.1 to 6.4, review rows A6 and F1 to F4).
- Setup repair at global routing keeps 15 ps of margin, and the ECO
  stage's delay cells stand at their pins and are judged by their own
  delay (commit b8215e9, review rows I35 and I37). The detailed router
  runs at 12 threads.
- The pin stage puts a clock buffer at each register clock pin still over
  55 ps of slew at TT that the ECO stage's clock step found no leaf for
  (review row I41).
- The hold stage reads the routed database in each mode, func and shift,
  with one corner's libraries at a time and the parasitics read before
  the constraints, as the sign-off run reads them, and puts BUFx2 delay
  cells at hold endpoints under 7 ps (review row I42). In run signoff16 it
  put nine at SE pins fed by scan_en's port buffer and took shift hold at
  FF from -3.2 to +6.7 ps; run signoff14, without the stage, had failed
  sign-off on that hold.
- `SYNTH_UNIT_REPORT=1` with `scripts/unit_cells.py` gives cells by unit
  and kind, and `scripts/mult16.sh` one product synthesized alone.

These items stay open, none of them a sign-off check:

- The clock table on global-route parasitics read 363.0 ps of clk_core
  insertion before routing (review row I38); only the extracted table
  meets the 350 ps limit.
- The global-route stage's hold repair may break setup (review row I40):
  without `-allow_setup_violations` trial grthold1 ended at +9.6 ps with
  29 hold cells instead of 311, and the change waits for the next layout.
- The ECO stage's selection sessions load SS and FF together and read the
  constraints before the parasitics (review row I43); the hold stage reads
  both modes one corner at a time after it.
- Three control mutants survive, with the reasons in the verification
  plan (section 5). The bench's runs took 22.4 s together in run
  signoff16, of the 40 s that sign-off allows, and 40.0 s in run
  signoff14 on the earlier machine.
- The placed cells stay far from 50,000 (signoff/pending).

The clock tree is attempt C (runs/junction2.rst) built from SLVT cells: the
five regional gates sit together at the end of the trunk, each region has
its own balanced tree on M5 to M7 with BUFx24 upper levels, BUFx2 chains
delay the early subtrees, and leaves wider than 60 um are split. The ECO
stage works on the extracted routed database. Its clock step moves
register clock pins over 55 ps of slew at TT to the nearest leaf of the
same region and puts delay cells ahead of hold endpoints under 7 ps at FF
(27 ps on the leaves that its moves change), and its repair step swaps
cells between LVT and SLVT with no routing.

RTL freeze is declared at commit 2cbf980. Since then coverage runs in CI,
and any later RTL change needs a reason from a report, a review or a
failing test. The area flow leaves the RTL as it is. The one change since
the freeze is commit fe14f2a, whose reason is two failing tests (run
tests13, runs/tests13.rst): phase_end, in which STATUS.PHASE read 4 for two
cycles after 5 at the end of an update, and orx_stop, in which the clk_orx
half kept storing ORx samples after a CAP_TIMEOUT abort. PHASE now holds 5
to the end of an update, and the core stops the ORx capture at every end
of an update through a stop toggle that steps with the arm toggle as a
two-bit Gray pair. The mend was laid out anew from synthesis, so no metal
ECO or patch belongs to it.

[signoff/pending](signoff/pending) lists one open item, with its figure
and cause: placed cells against the specification's 50,000 (135,866 in
run signoff10, release 1.3, and 132,374 in run signoff16, release 1.4).
The sign-off command has no check on it.

## Build, test and hand-off

The tools are the machine's Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off. The test command, which CI runs, is

    make ci

It runs the reference model's self-test, then `signoff run --only
lock,design,bench,mutants,coverage` beside the flow through global placement,
then the constraint and floorplan checks and `signoff run --early` on the
placed database side by side, and closes with a line `ci: N passed, N
failed`. On a clean clone of commit 524cf80 with an empty HOME it passed all
six steps in about 23 minutes (run ci3): function 9, flow 20, then 3 for the
checks of the placed database. On a clean clone of commit 31287bf, beside
the routing of run signoff2, it passed all six in 26 minutes (run ci4). On a clean clone of
commit ab02868 with an empty HOME, on the faster machine of run signoff5 and
beside that run's synthesis, placement and scan stages, it passed all six in
14.6 minutes (run ci6): function 351 s and flow 748 s side by side, then
sdc 89 s, floorplan 7 s and early 129 s. On a clean clone of commit
fdd6c7e, beside the views and release runs of signoff5, it passed all six
in 24 minutes (run ci7), and on a clean clone of commit e0ac20f with
nothing else running in 17.3 minutes (run ci8). On a clean clone of commit
45b9644 with an empty HOME, beside the synthesis and placement of run
signoff6, it passed all six in 798 s, 13.3 minutes (run ci9): function
380 s and flow 678 s side by side, then sdc 88 s and early 119 s. On a
clean clone of commit a999f87 with an empty HOME, beside the detailed
routing of run signoff7 and a hand extraction, it passed all six in
1,203 s, 20.1 minutes (run ci10). On a clean clone of commit ed608fc
with an empty HOME, beside the ECO stage of run signoff8, it passed all
six in 1,174 s, 19.6 minutes (run ci11), and on commit 01046df, beside
the ECO stage of signoff8, in 1,274 s, 21.2 minutes (run ci12), and on
commit 1b0f47d, after signoff8's sign-off, in 1,004 s, 16.7 minutes (run
ci13). On a clean clone of the release commit 98f1943 with an empty HOME,
beside the views readback of run views9 and an ECO trial, it passed all
six in 1,124 s, 18.7 minutes (run ci14), and on commit 4a444b7, beside
run hold4's own checks, in 994 s, 16.6 minutes (run ci15), and on
commit 709c820, after run signoff10 with the machine otherwise idle, in
612 s, 10.2 minutes (run ci16), and on commit bc77651, the area flow,
beside run signoff11's placement and tree stages, in 1,198 s, 20.0 minutes
(run ci17), and on commit 7437a15, beside signoff11's detailed routing, in
1,664 s, 27.7 minutes (run ci18), and on a clean clone of commit 9074ae3
with an empty HOME, beside run signoff16's global routing and the start of its detailed routing, in 890 s,
14.8 minutes (run ci19). The flow
step sets the time; the 20-minute aim is met on that machine alone or
beside a light load (ci6, ci8, ci9) and was missed by 3 to 6 minutes on
the earlier machine and under the load of ci7, and by 0.1 and 1.2 minutes in ci10 and ci12.

The flow stages are `make synth`, `floorplan`, `pdn`, `place`, `scan`
(gates and enable registers to their regions, chain stitching), `tree`
(trunk, branches and regional trees), `cts` (regional balance and repair at
SS and FF), `grt`, `route`, `eco` (on the extracted routed database: clock-pin
moves to a nearer leaf and delay cells ahead of hold endpoints under 7 ps
at FF, 27 ps on the leaves that the moves change, with the changed nets routed again, then swaps between LVT and SLVT
for setup, slew and hold), `pin` (a clock buffer at each register clock
pin still over 55 ps of slew at TT that the clock step found no leaf for,
selected on the extracted wires in one session and put in from a second
that does not extract, with its two nets routed again), `hold` (delay
cells at each hold endpoint under 7 ps in either mode at SS, TT or FF,
read with each mode's own constraints and one corner's libraries at a
time as the sign-off run reads them, chosen in sessions that extract or
read the extraction and put in from one that does not, with the changed
nets routed again), `finish` and `gds` (the
streamed layout with the database's own wire rectangles added), each writing a
database under `build/dpd/`. A stage is rerun when the content of its inputs
changes. `NUM_CORES` (default 4) pins the OpenROAD thread count and
`ROUTE_CORES` (default 12 from run signoff12 on, 8 before) that of the
detailed router, so a run repeats exactly. At 8 threads the detailed router peaked at 42.9 GB, and 46.2 GB in
the ECO stage's routing, on a machine of 47 GB with 16 GB of swap (run
signoff5). With the rail vias 288 nm apart it held 20.3 GB at 30% of its
first iteration against 30.3 GB, and peaked at 32.3 GB against 42.9 GB (run signoff7 against signoff5, the router's own
log). The ECO routing held 3.2 to 3.5 GB less at every step (run
routemem), and with the sparse vias it peaked at 32.0 GB, sampled every
20 s, against 46.2 GB in signoff5 (run signoff8; the router's own log gave
31.6 GB for its second round). With the delay cells it peaked at 32.6 GB,
sampled the same way (31.8 GB in the router's log; run signoff9), and
with 137 cells at 32.3 GB (31.5 GB in the log; run signoff10), where the
detailed router peaked at 32.5 GB (31.8 GB in the log).
Vectors for the bench are made by `python3 model/gen_cases.py`.

`build/` may be an ordinary folder, as in a fresh clone, and git ignores
it. A link from `build/` to a folder outside the checkout serves only to
keep the builds (about 14 GB for `make signoff`) apart from the checkout;
runs signoff6 and signoff7 used a plain folder.

    make signoff

rebuilds every stage to GDS and runs `signoff run signoff/dpd.toml` with the
project's own checks in `scripts/own_checks.sh` beside it: SLVT share,
utilization, gated share, the per-region clock table, the scan shift
simulation through all ten chains, and the four-state reset check on the
RTL and on the final netlist.
In run signoff16, from a fresh clone on the machine of that run,
synthesis to the routed database took 1 h 23 min (detailed routing 45
minutes at 12 threads), the ECO stage 32 minutes, the pin stage 29, the
hold stage 35, finish and GDS 2, and the sign-off command 24 minutes
beside the own checks (the scan shift 18 minutes): 3 h 25 min in all,
then `make views` 26 minutes beside run record16 and the release run 21.
In run signoff10, from a fresh clone, synthesis to the routed database
took 1 h 31 min, the ECO stage 47 minutes, finish and GDS 3, and the
sign-off command 55 minutes beside the own checks (the scan shift 30
minutes), a release run and `make views`: 3 h 14 min in all. In run signoff8 synthesis to the routed database took 2 h 27 min (the
detailed router beside another run's sign-off checks), the ECO
stage 81 minutes in the start that ended, and the sign-off command 58
minutes beside the own checks, a release run and `make views`. In run
signoff9 the ECO stage with the delay cells took 70 minutes and finish and
GDS 3, and `make signoff`, with nothing to rebuild, 53 minutes: the
sign-off command beside the own checks (the scan shift 46 minutes), a
release run and `make views`. It took 3 h 34 min in run signoff5 (2 h 43 min to the GDS, then 51 minutes
for the sign-off command with the own checks beside it) and about 5 h on
the slower machine of run signoff2; it runs outside CI. Each own check was seen to
fail once on a bad input (runs/own_checks.rst, runs/scan_shift.rst and
runs/rtl_check.rst).

Up to run signoff5 the sign-off command's rtl check failed on 501 of
17,127 registers. Synthesis had merged the ports of each coefficient bank
and packed its words, so the netlist's shadow[1][k]_reg held slot 4, and
the check paired it with the RTL's slot 1. Synthesis now maps the arrays to
registers before Yosys's memory pass and keeps the name of every register.
On the synthesized netlist the check then passes, with 17,127 of 17,128
registers proved and u_solver.bank_rd_slot[3] on 64 random runs, so its
pending row is removed. On the final netlist of run signoff10 (and of
signoff9 and signoff8) the check passed 7 of 7, with 1 of 52,139 compare points (u_solver.bank_rd_slot[3])
resting on 20,000 random cycles. On the final netlist of run signoff16
it passed 7 of 7, with 17,134 of 17,135 registers' next states proved,
1 of 52,160 compare points (u_solver.bank_rd_slot[3]) resting on 20,000
random cycles, and 0 differences from the RTL in 64 random runs. Runs rtl18 to rtl22 are recorded in The
rtl check and its register pairs, sections 7 to 11.

    make views

writes the hand-off views from the final database and the sign-off run's
parasitics into `build/dpd/views/` (GDS, LEF abstract, netlists with and
without physical cells, SPEF for each corner, SDC and Liberty for func and
shift at SS, TT and FF) and reads each back in the tool that takes it
(runs/views16.rst for run views16 on signoff16; runs/signoff10.rst, section 5, for run views10 on signoff10; runs/signoff9.rst, section 5, for run views9 on signoff9; runs/signoff8.rst, section 8, for run views8 on signoff8; runs/views5.rst on run signoff5, runs/views3.rst on signoff2, runs/views2.rst on signoff1, runs/views1.rst on route1). The notes for chip integration are in
[doc/integration.rst](doc/integration.rst).
