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

![Final layout of run signoff10 by clock region, with the macros, the regional gates and the clk_core trunk, drawn by scripts/layout_regions.py](runs/layout_regions.png)

The block specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review record is
[doc/design_review.rst](doc/design_review.rst), the test plan is
[doc/verification.rst](doc/verification.rst) and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

## Targets and results

The targets and the measured results are listed below. Each figure names the
run and the commit of the flow that made it; the runs are recorded in
[runs/](runs/). Run signoff10 ([runs/signoff10.rst](runs/signoff10.rst)) is
one `make signoff NUM_CORES=4 ROUTE_CORES=8` in a fresh clone of the
release commit 6ddd969, with an empty HOME and a plain build/ folder,
which built every stage from synthesis to GDS and ended SIGNOFF PASS.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput per branch | 4 cycles per sample | 4.000 at the func clocks | signoff10 bench, 6ddd969 |
| TX latency | at most 24 cycles | 23 | signoff10 bench, 6ddd969 |
| Update time | at most 55,000 cycles | 45,844 in the workload | signoff10 bench, 6ddd969 |
| Line and branch coverage | at least 90% | 99.7% and 99.5% | signoff10, 6ddd969 |
| Mutants | 85% of 30, 70% of 20 control | 100% and 70% | signoff10, 6ddd969 |
| Placed cells | about 50,000 | 135,866 (missed) | signoff10, 6ddd969 |
| Synthesized cells, planned size 100,000 x 1.5 | at most 150,000 | 132,684 | signoff10, 6ddd969 |
| Starting utilization | 56% | 55.43% (56.39% final) | signoff10, 6ddd969 |
| Outline | 3:2, long side east-west, die at most 50,768 um2 | 273.294 x 185.760 um (50,767 um2) | signoff10, 6ddd969 |
| Scan chains | ten, no clock mixed | ten, every chain shifts on the final netlist | signoff10, 6ddd969 |
| Hold buffers after the tree and global routing | as few as the skew allows | 3,781 (signoff5 3,491) | signoff10, 6ddd969 |
| Global routing overflow, M2 to M7 | none | 0 | signoff10, 6ddd969 |
| Detailed routing, M2 to M7 | no violation | 0 after 6 iterations, and 0 after the ECO stage's 4 | signoff10, 6ddd969 |
| Data-side hold cells of the ECO stage | as few as hold needs | 137 BUFx2 on 104 endpoints | signoff10, 6ddd969 |
| clk_core insertion, SS | at most 350 ps | 324.7 ps | signoff10 clock table, 6ddd969 |
| clk_core skew, all sinks, SS | at most 80 ps | 41.2 ps | signoff10 clock table, 6ddd969 |
| clk_orx insertion and skew | 350 ps, 80 ps | 229.8 ps, 52.6 ps | signoff10 clock table, 6ddd969 |
| Regional gates clocked together | within 10 ps | 0.4 ps (83.7 to 84.1 ps) | signoff10 clock table, 6ddd969 |
| Setup, SS, both modes | 0 ps | +2.4 ps | signoff10, 6ddd969 |
| Hold, SS, TT and FF, both modes | 0 ps, and 6 ps at FF (review row I23) | +19.2 ps SS, +13.2 ps TT, +6.5 ps FF | signoff10, 6ddd969 |
| Clock pin slew, TT | at most 60 ps | 54.0 ps, no pin over | signoff10, 6ddd969 |
| Data slew, SS | at most 320 ps | 301.6 ps, no pin over | signoff10, 6ddd969 |
| Port buffers | a buffer at every port | pass | signoff10, 6ddd969 |
| Port registers from mean clock arrival | within 44.4 ps | clk_core 9.7 ps | signoff10, 6ddd969 |
| Gated clk_core flip-flops | at least 85% | 94.56% | signoff10, 6ddd969 |
| SLVT share, final netlist | at most 32% of cells | 6.75% | signoff10, 6ddd969 |
| Four-state reset check | no unknown after reset | 0 errors on RTL and final netlist | signoff10, 6ddd969 |
| Final netlist against the RTL | every register | rtl check passes, 1 of 52,139 compare points on 20,000 random cycles | signoff10, 6ddd969 |
| LVS (metal traced to cell pins) | clean | pass | signoff10, 6ddd969 |
| DRC | no class beyond a stock block's | none | signoff10, 6ddd969 |
| Power, workload at the func clocks | judged | 108.1 mW | signoff10, 6ddd969 |
| Static IR drop | at most 2% per rail | 1.60% VDD, 1.53% VSS | signoff10, 6ddd969 |
| Hand-off views read back | every view | every view read back; OpenSTA slack equal to sign-off's in both modes at SS, TT and FF | views10 on signoff10, 6ddd969 |

The placed cell count misses the specification's 50,000 by a factor of 2.7.
The planned counts assumed about 400 cells for a 16-bit multiplier, and the
flow maps one to about 1,400 ASAP7 cells. The design holds about 60 such
multipliers (12 in each actuator, 8 in the lanes, 8 in the term former, 6 in
each basis copy, and the solver's 32-bit multiplier), which no choice of
N_TERMS from 6 to 12 changes much (run place1).

## Releases

A release is named by a commit. Releases 1.0 and 1.1 are the commits that
first held their README text, with figures from runs at earlier commits;
releases 1.2 and 1.3 are the commits at which their sign-off runs ran. The
releases so far are listed in the following table. Later commits changed
the README and the records, so the README at a newer commit describes that
commit, not the release.

| Release | Commit | Figures from | Release run |
|---|---|---|---|
| 1.0 | 40e6543 | make signoff run signoff2 at commit 31287bf, views run views3 | release1: SIGNOFF FAIL, rtl and clocks failed |
| 1.1 | 65cf776 | make signoff run signoff5 at commit ab02868, views run views5 | release5: SIGNOFF FAIL, rtl failed |
| 1.2 | 98f1943 | make signoff run signoff9 at commit 98f1943, views run views9 | release9: SIGNOFF PASS |
| 1.3 | 6ddd969 | make signoff run signoff10 at commit 6ddd969 from a fresh clone, views run views10 | release10: SIGNOFF PASS |

`signoff run signoff/dpd.toml --release --out build/signoff/release` on
signoff10's build (run release10, at commit 6ddd969, beside the sign-off
run) ended:

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A release allows nothing open, and none of the 29 checks had an open item;
the record check passed 18 of 18 figures against the runs/signoff.csv
that run record9 wrote from signoff9's build. Run release9 on signoff9's
build (release 1.2) gave the same verdict. The release run on signoff5's
build (run release5, at ab02868 with runs/signoff.csv of 65cf776) ended
`SIGNOFF FAIL dpd (not signed off): 27 passed; failed: rtl`, on the rtl
check's 'tool:' row (501 of 17,127 registers), and that on signoff8's
build (run release8) `SIGNOFF FAIL dpd (not signed off): 27 passed;
failed: slack, record`, as its sign-off run did.

## Status

The design is **signed off** at release 1.3, commit 6ddd969. Run
signoff10, one `make signoff` in a fresh clone of that commit with an
empty HOME and a plain build/ folder (runs/signoff10.rst), built every
stage from synthesis to GDS in 2 h 19 min and ended

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock check passed against the locked limits beside the checkout,
and all seven own checks passed: the clock table (clk_core insertion
324.7 ps and skew 41.2 ps over all 16,493 sinks, clk_orx 229.8 ps and
52.6 ps, gated share 94.56%), SLVT share 6.75%, starting utilization
55.43%, the scan shift through all ten chains, and the four-state reset
check on the RTL and the final netlist (0 errors each). The release run
(release10) gave the same verdict. The whole run took 3 h 14 min. Its
synthesized netlist and its databases up to detailed routing have the
same MD5 sums as those of run signoff8, and its ECO database and final
netlist the same as those of run hold4, so the stages repeat exactly at
the default thread counts.

Setup is +2.4 ps at SS and hold +19.2 ps at SS, +13.2 ps at TT and
+6.5 ps at FF (u_solver.vec1_raddr[1]_reg to u_vec_1.u_rf/raddr_in[1]),
which meets the 6 ps that review row I23 aims for at FF, so that the block
covers the 4 to 6 ps that flat timing at a top can read worse
(doc/integration.rst, section 8). Release 1.2 (run signoff9) read +2.8 ps
there. The ECO stage's clock step now gives the hold paths launched or
captured on a leaf that a clock move changes a target of 27 ps instead of
7 ps (commit 5fa2411, review row I30), and put in 137 delay cells on 104
endpoints in run signoff10, against 21 in signoff9.

Release 1.2 (commit 98f1943, run signoff9) was signed off too, but its
synthesis to detailed routing were run signoff8's stages, kept by make in
signoff8's clone because their inputs' content was the same; release 1.3
is the first release that one `make signoff` built from a fresh clone.

Before release 1.2, run signoff8 ended

    SIGNOFF FAIL dpd (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

on one hold endpoint at FF (-1.787 ps, a scan shift path) and on the
record check's power (108.14 against 105.9 mW) and excepted endpoints
(4,982 against 4,986), which the flow changes below had moved. Run
signoff5 at ab02868, the last before those changes, ended

    SIGNOFF OPEN dpd (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Since signoff5 the flow has changed in nine places, each with its own run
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
- Hold endpoints on the leaves that the clock moves change get a target
  20 ps higher (commit 5fa2411; runs hold4 and signoff10: 137 cells,
  +6.515 ps at FF).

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
and 1.61% on VSS ([runs/vias1.rst](runs/vias1.rst)); signoff10's sign-off
read 1.60% and 1.53%.

[signoff/pending](signoff/pending) lists one open item, with its figure
and cause: placed cells against the specification's 50,000 (135,750 in
run record9, the figure the row gives; 135,866 in signoff10). The
sign-off command has no check on it.

The clock tree is attempt C
([runs/junction2.rst](runs/junction2.rst)) built from SLVT cells: the five
regional gates sit together at the end of the trunk, each region has its
own balanced tree on M5 to M7 with BUFx24 upper levels, BUFx2 chains delay
the early subtrees, and leaves wider than 60 um are split. The ECO stage
works on the extracted routed database in two steps. Its clock step moves
register clock pins over 55 ps of slew at TT to the nearest leaf of the
same region, puts delay cells ahead of hold endpoints under 7 ps at FF
(27 ps on the leaves that its moves change), and routes only the changed
nets again. Its repair step then swaps cells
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
run hold4's own checks, in 994 s, 16.6 minutes (run ci15), and on
commit 709c820, after run signoff10 with the machine otherwise idle, in
612 s, 10.2 minutes (run ci16). The flow
step sets the time; the 20-minute aim is met on that machine alone or
beside a light load (ci6, ci8, ci9) and was missed by 3 to 6 minutes on
the earlier machine and under the load of ci7, and by 0.1 and 1.2 minutes in ci10 and ci12.

The flow stages are `make synth`, `floorplan`, `pdn`, `place`, `scan`
(gates and enable registers to their regions, chain stitching), `tree`
(trunk, branches and regional trees), `cts` (regional balance and repair at
SS and FF), `grt`, `route`, `eco` (on the extracted routed database: clock-pin
moves to a nearer leaf and delay cells ahead of hold endpoints under 7 ps
at FF, 27 ps on the leaves that the moves change, with the changed nets routed again, then swaps between LVT and SLVT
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
resting on 20,000 random cycles. Runs rtl18 to rtl22 are recorded in The
rtl check and its register pairs, sections 7 to 11.

    make views

writes the hand-off views from the final database and the sign-off run's
parasitics into `build/dpd/views/` (GDS, LEF abstract, netlists with and
without physical cells, SPEF for each corner, SDC and Liberty for func and
shift at SS, TT and FF) and reads each back in the tool that takes it
(runs/signoff10.rst, section 5, for run views10 on signoff10; runs/signoff9.rst, section 5, for run views9 on signoff9; runs/signoff8.rst, section 8, for run views8 on signoff8; runs/views5.rst on run signoff5, runs/views3.rst on signoff2, runs/views2.rst on signoff1, runs/views1.rst on route1). The notes for chip integration are in
[doc/integration.rst](doc/integration.rst).
