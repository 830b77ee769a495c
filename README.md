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

![Final layout of run signoff9 by clock region, with the macros, the regional gates and the clk_core trunk, drawn by scripts/layout_regions.py](runs/layout_regions.png)

The block specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review record is
[doc/design_review.rst](doc/design_review.rst), the test plan is
[doc/verification.rst](doc/verification.rst) and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

## Targets and results

The targets and the measured results are listed below. Each figure names the
run and the commit of the flow that made it; the runs are recorded in
[runs/](runs/). Run signoff9 ([runs/signoff9.rst](runs/signoff9.rst)) is
`make signoff` at the release commit 98f1943 in run signoff8's clone,
after the ECO, finish and GDS stages of commit be9ce3c (data-side hold
repair) had run there on signoff8's routed database, and ended SIGNOFF
PASS. Run signoff8 is one `make signoff NUM_CORES=4 ROUTE_CORES=8` in a
clean clone of commit d3bff2d, resumed in the same clone at commits
ed608fc and c3c83e5 after two faults of the ECO stage's clock step
([runs/signoff8.rst](runs/signoff8.rst)); its synthesis to detailed
routing are the stages of signoff9's database, so the stage figures up to
routing name signoff8.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput per branch | 4 cycles per sample | 4.000 at the func clocks | signoff9 bench, 98f1943 |
| TX latency | at most 24 cycles | 23 | signoff9 bench, 98f1943 |
| Update time | at most 55,000 cycles | 45,844 in the workload | signoff9 bench, 98f1943 |
| Line and branch coverage | at least 90% | 99.7% and 99.5% | signoff9, 98f1943 |
| Mutants | 85% of 30, 70% of 20 control | 100% and 70% | signoff9, 98f1943 |
| Placed cells | about 50,000 | 135,750 (missed) | signoff9, 98f1943 |
| Synthesized cells, planned size 100,000 x 1.5 | at most 150,000 | 132,684 | signoff9, 98f1943 (synthesis of signoff8) |
| Starting utilization | 56% | 55.43% (56.37% final) | signoff9, 98f1943 |
| Outline | 3:2, long side east-west, die at most 50,768 um2 | 273.294 x 185.760 um (50,767 um2) | signoff9, 98f1943 |
| Scan chains | ten, no clock mixed | ten, every chain shifts on the final netlist | signoff9, 98f1943 |
| Hold buffers after the tree and global routing | as few as the skew allows | 3,781 (signoff5 3,491) | signoff8, c3c83e5 |
| Global routing overflow, M2 to M7 | none | 0 | signoff8, c3c83e5 |
| Detailed routing, M2 to M7 | no violation | 0 after 6 iterations (signoff8), and 0 after the ECO stage's 4 (signoff9) | signoff8, c3c83e5; signoff9, be9ce3c |
| clk_core insertion, SS | at most 350 ps | 324.7 ps | signoff9 clock table, 98f1943 |
| clk_core skew, all sinks, SS | at most 80 ps | 42.2 ps | signoff9 clock table, 98f1943 |
| clk_orx insertion and skew | 350 ps, 80 ps | 229.4 ps, 52.3 ps | signoff9 clock table, 98f1943 |
| Regional gates clocked together | within 10 ps | 0.4 ps (83.7 to 84.1 ps) | signoff9 clock table, 98f1943 |
| Setup, SS, both modes | 0 ps | +2.0 ps | signoff9, 98f1943 |
| Hold, SS, TT and FF, both modes | 0 ps | +19.2 ps SS, +12.5 ps TT, +2.8 ps FF | signoff9, 98f1943 |
| Clock pin slew, TT | at most 60 ps | 54.0 ps, no pin over | signoff9, 98f1943 |
| Data slew, SS | at most 320 ps | 301.6 ps, no pin over | signoff9, 98f1943 |
| Port buffers | a buffer at every port | pass | signoff9, 98f1943 |
| Port registers from mean clock arrival | within 44.4 ps | clk_core 9.7 ps | signoff9, 98f1943 |
| Gated clk_core flip-flops | at least 85% | 94.56% | signoff9, 98f1943 |
| SLVT share, final netlist | at most 32% of cells | 6.76% | signoff9, 98f1943 |
| Four-state reset check | no unknown after reset | 0 errors on RTL and final netlist | signoff9, 98f1943 |
| Final netlist against the RTL | every register | rtl check passes, 1 of 52,139 compare points on 20,000 random cycles | signoff9, 98f1943 |
| LVS (metal traced to cell pins) | clean | pass | signoff9, 98f1943 |
| DRC | no class beyond a stock block's | none | signoff9, 98f1943 |
| Power, workload at the func clocks | judged | 108.1 mW | signoff9, 98f1943 |
| Static IR drop | at most 2% per rail | 1.63% VDD, 1.53% VSS | signoff9, 98f1943 |
| Hand-off views read back | every view | every view read back; OpenSTA slack equal to sign-off's in both modes at SS, TT and FF | views9 on signoff9, 98f1943 |

The placed cell count misses the specification's 50,000 by a factor of 2.7.
The planned counts assumed about 400 cells for a 16-bit multiplier, and the
flow maps one to about 1,400 ASAP7 cells. The design holds about 60 such
multipliers (12 in each actuator, 8 in the lanes, 8 in the term former, 6 in
each basis copy, and the solver's 32-bit multiplier), which no choice of
N_TERMS from 6 to 12 changes much (run place1).

## Releases

A release is named by a commit. Releases 1.0 and 1.1 are the commits that
first held their README text, with figures from runs at earlier commits;
release 1.2 is the commit at which its sign-off run ran. The releases so
far are listed in the following table. Later commits changed the README
and the flow, so the README at a newer commit describes that commit, not
the release.

| Release | Commit | Figures from | Release run |
|---|---|---|---|
| 1.0 | 40e6543 | make signoff run signoff2 at commit 31287bf, views run views3 | release1: SIGNOFF FAIL, rtl and clocks failed |
| 1.1 | 65cf776 | make signoff run signoff5 at commit ab02868, views run views5 | release5: SIGNOFF FAIL, rtl failed |
| 1.2 | 98f1943 | make signoff run signoff9 at commit 98f1943, views run views9 | release9: SIGNOFF PASS |

`signoff run signoff/dpd.toml --release --out build/signoff/release` on
signoff9's build (run release9, at commit 98f1943, beside the sign-off run)
ended:

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A release allows nothing open, and none of the 29 checks had an open item;
the record check passed 18 of 18 figures against the runs/signoff.csv
that run record9 wrote from the same build. The release run on
signoff5's build (run release5, at ab02868 with runs/signoff.csv of
65cf776) ended `SIGNOFF FAIL dpd (not signed off): 27 passed; failed:
rtl`, on the rtl check's 'tool:' row (501 of 17,127 registers), and that
on signoff8's build (run release8) `SIGNOFF FAIL dpd (not signed off): 27
passed; failed: slack, record`, as its sign-off run did.

## Status

The design is **signed off** at release 1.2, commit 98f1943. Run
signoff9, `make signoff` at that commit (runs/signoff9.rst), ended

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock check passed against the locked limits beside the checkout,
and all seven own checks passed: the clock table (clk_core insertion
324.7 ps and skew 42.2 ps over all 16,493 sinks, clk_orx 229.4 ps and
52.3 ps, gated share 94.56%), SLVT share 6.76%, starting utilization
55.43%, the scan shift through all ten chains, and the four-state reset
check on the RTL and the final netlist (0 errors each). The release run
(release9) gave the same verdict.

How the run was made matters for reading it. Run signoff9 ran in the
clone of run signoff8 (a clean clone of d3bff2d with an empty HOME and a
plain build/ folder), brought with no local change to commit be9ce3c,
where `make gds` reran the ECO, finish and GDS stages, and then to the
release commit 98f1943, where `make signoff` rebuilt nothing and ran the
sign-off command and the own checks. Synthesis to detailed routing are
therefore signoff8's stages, kept by make because their inputs' content
is the same at 98f1943. Between the two, run record9 (`signoff run
--record` on the same build) wrote runs/signoff.csv, which commit 98f1943
holds. A fresh clone of 98f1943 taken through every stage in one `make
signoff` has not been run; it takes about 5.5 hours on this machine.

The run before it that reached a verdict, signoff8, ended

    SIGNOFF FAIL dpd (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

on one hold endpoint at FF (-1.787 ps, a scan shift path) and on the
record check's power (108.14 against 105.9 mW) and excepted endpoints
(4,982 against 4,986), which the flow changes below had moved. Run
signoff5 at ab02868, the last before those changes, ended

    SIGNOFF OPEN dpd (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Since signoff5 the flow has changed in eight places, each with its own run
record:

- Synthesis keeps the name of every register (runs rtl18 to rtl22). The
  rtl check's 501 of 17,127 registers in signoff5 came from the names that
  synthesis printed for the packed coefficient banks, not from the
  command. On the new synthesized netlist the check passes, so its
  'tool:' row is removed from [signoff/pending](signoff/pending).
- The whole clk_core tree is SLVT, with ICGx2 gates (runs shared1 and
  treevt), and the CTS stage no longer adds long-wire buffers on the
  tree's nets. Attempt D, a floorplan by data flow, was tried and not
  taken (run dataflow1).
- Hold is repaired with 12 ps of margin before routing, not 10.
- The M1-M2 rail vias stand 288 nm apart, which took the detailed
  router's memory at 30% of its first iteration from 30.3 to 20.3 GB
  (runs routemem and signoff7).
- The ECO clock step routes in a session of its own (run routemem).
- Tree edges longer than 100 um get a repeater that the tree stage's
  balance counts (run repeat1, judged at global routing: clock table
  340.3 ps and 37.7 ps on global-route parasitics, setup 0.0 ps and hold
  +12.0 ps after repair).
- The ECO clock step routes again, with the net unrouted, when the router
  stops on a pin without an access point (DRT-1231), and removes a leaf
  buffer whose every register it moved away (run signoff8, commits
  ed608fc and c3c83e5).
- The ECO clock step's second session puts a BUFx2 delay cell ahead of
  every endpoint under 7 ps of hold at FF (scan_en free) on the
  extraction of the routed wires, where setup keeps 30 ps at SS, and
  routes it with the clock moves (commit be9ce3c, runs hold2 and
  signoff9: 21 cells; the worst hold at FF at sign-off went from
  -1.787 ps in signoff8 to +2.826 ps, on another endpoint).

Run signoff7, `make signoff` with the first five of these, routed clean (0
violations) and was ended in the ECO stage, before the sign-off verdict
([runs/signoff7.rst](runs/signoff7.rst)). Its global routing showed why the
sixth change was needed: unsplit, COV's root edges read 103 ps of wire on
the global router's parasitics, and hold repair there left setup at
-70.8 ps. Run signoff8 holds the first seven; its ECO stage failed twice on
faults of the clock step, which the seventh change fixes, and the run was
resumed in the same clone at each fix. Run vias1 judged the sparse rail
vias with the sign-off command's grid, routing, drc and ir checks on
signoff7's routed database: all passed, with a static drop of 1.72% on VDD
and 1.61% on VSS ([runs/vias1.rst](runs/vias1.rst)); signoff9's sign-off
read 1.63% and 1.53%.

[signoff/pending](signoff/pending) lists one open item, with its figure
and cause: 135,750 placed cells against the specification's 50,000
(signoff9). The sign-off command has no check on it.

Hold at FF is +2.8 ps at sign-off (signoff9), under the 6 ps that review
row I23 aims for, so that the block covers the 4 to 6 ps that flat timing
at a top can read worse (doc/integration.rst, section 8). The
worst endpoint, the scan shift path u_cov.u_lane0.u_mult_rr.carry[23]_reg
to carry[24]_reg/SI, read 19.85 ps before the ECO stage. The clock step
moved seven registers off the launch register's leaf, whose wire was then
routed shorter, so the launch clock came 11.5 ps earlier; the step judges
a move only by the moved register's own arrival and chooses the hold
endpoints before the moves (doc/design_review.rst, row I30). This is
listed as a weakness of release 1.2. After the release, commit 5fa2411
gives hold paths launched or captured on a leaf that a move changes a
target 20 ps higher. Run hold4 ran its ECO stage by hand on signoff8's
routed database (137 delay cells) and the sign-off command on the result:
SIGNOFF PASS, with hold +6.515 ps at FF and setup +2.433 ps at SS, and
all seven own checks passed on it ([runs/hold4.rst](runs/hold4.rst)). That was no make signoff, so the flow
at 5fa2411 and later is not yet signed off; release 1.2 is. The clock tree is attempt C
([runs/junction2.rst](runs/junction2.rst)) built from SLVT cells: the five
regional gates sit together at the end of the trunk, each region has its
own balanced tree on M5 to M7 with BUFx24 upper levels, BUFx2 chains delay
the early subtrees, and leaves wider than 60 um are split. The ECO stage
works on the extracted routed database in two steps. Its clock step moves
register clock pins over 55 ps of slew at TT to the nearest leaf of the
same region, puts delay cells ahead of hold endpoints under 7 ps at FF,
and routes only the changed nets again. Its repair step then swaps cells
between LVT and SLVT, which share outline and pins, with no routing. With
the whole clk_core tree in SLVT, its hold round, which swaps capture-side
LVT clock buffers, has no candidate left on clk_core.

RTL freeze is declared at commit 2cbf980, the last change to `rtl/`. Since
then coverage runs in CI, and any later RTL change needs a reason from a
report, a review or a failing test. The outline that 56% starting
utilization gives, measured on the synthesized area (19,494.9 um2 of cells
with flip-flops at scan size, 7,370.2 um2 of macros and 142.9 um2 of taps),
is a core of 268.974 um by 181.440 um and a die of 273.294 um by 185.760 um
(run place2), and the limits now hold the die area to it. The floorplan
still derives that outline from the synthesized area, and the new
synthesis lies only 8 um2 below the step at which the core grows by a
site: one intermediate netlist (run rtl20) was 8 um2 above it and would
have given a die of 50,777 um2, over the limit, while ABC's mapping moves
the area by up to 44 um2 between small changes. This is listed as a
weakness; the outline is not yet fixed in the floorplan script.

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
run hold4's own checks, in 994 s, 16.6 minutes (run ci15). The flow
step sets the time; the 20-minute aim is met on that machine alone or
beside a light load (ci6, ci8, ci9) and was missed by 3 to 6 minutes on
the earlier machine and under the load of ci7, and by 0.1 and 1.2 minutes in ci10 and ci12.

The flow stages are `make synth`, `floorplan`, `pdn`, `place`, `scan`
(gates and enable registers to their regions, chain stitching), `tree`
(trunk, branches and regional trees), `cts` (regional balance and repair at
SS and FF), `grt`, `route`, `eco` (on the extracted routed database: clock-pin
moves to a nearer leaf and delay cells ahead of hold endpoints under 7 ps
at FF, with the changed nets routed again, then swaps between LVT and SLVT
for setup, slew and hold),
`finish` and `gds` (the
streamed layout with the database's own wire rectangles added), each writing a
database under `build/dpd/`. A stage is rerun when the content of its inputs
changes. `NUM_CORES` (default 4) pins the OpenROAD thread count and
`ROUTE_CORES` (default 8) that of the detailed router, so a run repeats
exactly. At 8 threads the detailed router peaked at 42.9 GB, and 46.2 GB in
the ECO stage's routing, on a machine of 47 GB with 16 GB of swap (run
signoff5). With the rail vias 288 nm apart it held 20.3 GB at 30% of its
first iteration against 30.3 GB, and peaked at 32.3 GB against 42.9 GB (run signoff7 against signoff5, the router's own
log). The ECO routing held 3.2 to 3.5 GB less at every step (run
routemem), and with the sparse vias it peaked at 32.0 GB, sampled every
20 s, against 46.2 GB in signoff5 (run signoff8; the router's own log gave
31.6 GB for its second round). With the delay cells it peaked at 32.6 GB,
sampled the same way (31.8 GB in the router's log; run signoff9).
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
In run signoff8 synthesis to the routed database took 2 h 27 min, the ECO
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
pending row is removed. On the final netlist of run signoff9 (and of
signoff8) the check passed 7 of 7, with 1 of 52,139 compare points (u_solver.bank_rd_slot[3])
resting on 20,000 random cycles. Runs rtl18 to rtl22 are recorded in The
rtl check and its register pairs, sections 7 to 11.

    make views

writes the hand-off views from the final database and the sign-off run's
parasitics into `build/dpd/views/` (GDS, LEF abstract, netlists with and
without physical cells, SPEF for each corner, SDC and Liberty for func and
shift at SS, TT and FF) and reads each back in the tool that takes it
(runs/signoff9.rst, section 5, for run views9 on signoff9; runs/signoff8.rst, section 8, for run views8 on signoff8; runs/views5.rst on run signoff5, runs/views3.rst on signoff2, runs/views2.rst on signoff1, runs/views1.rst on route1). The notes for chip integration are in
[doc/integration.rst](doc/integration.rst).
