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

![Final layout of run route1 by clock region, with the macros and the clk_core trunk](runs/layout_regions.png)

The block specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review record is
[doc/design_review.rst](doc/design_review.rst), the test plan is
[doc/verification.rst](doc/verification.rst) and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

## Targets and results

The targets and the measured results are listed below. Each figure names the
run and the commit of the flow that made it; the runs are recorded in
[runs/](runs/).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput per branch | 4 cycles per sample | 4.000 at clk_orx 4.070 ns | bench workload, 60aee18 |
| TX latency | at most 24 cycles | 23 | bench, 60aee18 |
| Update time | at most 55,000 cycles | 45,844 | bench workload, 60aee18 |
| Line and branch coverage | at least 90% | 99.7% and 99.5% | signoff coverage, ef9a925 |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30; 14 of 20 control | signoff mutants, ef9a925 |
| Placed cells | about 50,000 | 129,616 placed, 140,233 logic cells final (missed) | place2 9678af1, route1 27466f7 |
| Synthesized cells, planned size 100,000 x 1.5 | at most 150,000 | 132,839 | place2, 9678af1 |
| Starting utilization | 56% | 55.44% | route2, ac40b84 |
| Outline | 3:2, long side east-west, die at most 50,768 um2 | 273.294 x 185.760 um (50,767 um2) | route2, ac40b84 |
| Scan chains | ten, no clock mixed | ten, every chain shifts | route2 scan stage, ac40b84 |
| Hold buffers after the tree and global routing | as few as the skew allows | 4,211 (6,555 in route1) | route2, ac40b84 |
| Global routing overflow, M2 to M7 | none | 0 | route2, ac40b84 |
| clk_core setup after global routing, SS | 0 ps | -0.9 ps, TNS -2.0 ps | route2, ac40b84 |
| Hold after global routing, SS and FF | 0 ps | +10.0 ps | route2, ac40b84 |
| clk_core insertion, SS | at most 350 ps | 528.9 ps routed (missed); 357.1 ps at CTS, attempt C, clock wires estimated on M6 | route1 27466f7; junction2 patch |
| clk_core skew, all sinks, SS | at most 80 ps | 130.0 ps routed (missed); 32.9 ps at CTS, attempt C, same estimate | route1 27466f7; junction2 patch |
| clk_orx insertion and skew | 350 ps, 80 ps | 210.0 ps, 48.7 ps routed; 265.6 and 66.3 ps with the ECO rebuild, estimated | route1 27466f7; efdbfd9 |
| Regional gates clocked together | within 10 ps | 22.2 ps routed (missed); 1.4 ps at CTS, attempt B | route1 27466f7; junction1 |
| Detailed routing, M2 to M7 | no violation | 0 after 8 iterations | route1, 27466f7 |
| Setup, func, SS, extracted | 0 ps | -29.9 ps, 54 endpoints (missed) | route1, 27466f7 |
| Hold, SS, TT and FF, both modes | 0 ps | -0.8, -3.3 and -6.2 ps on scan_in ports (missed) | route1, 27466f7 |
| Clock pin slew, TT | at most 60 ps | 88.3 ps on 22 clk_orx pins (missed) | route1, 27466f7 |
| Data slew, SS | at most 320 ps | 350.9 ps on 22 pins (missed) | route1, 27466f7 |
| Port registers from mean clock arrival | within 44.4 ps | 56.0 ps on 2 of 147 (missed) | route1, 27466f7 |
| Gated clk_core flip-flops | at least 85% | 94.55% | route1, 27466f7 |
| SLVT share, final netlist | at most 32% of cells | 4.35% | route1, 27466f7 |
| Scan shift through all chains | every chain | ten of ten, scan_out gated | route2 scan stage, ac40b84 |
| Registers of the coefficient banks against the RTL | every register | 4,146 of 4,146 and 117 of 117 proved | rtl_check on route1 |
| LVS (metal traced to cell pins) | clean | pass | route1, 27466f7 |
| DRC | no class beyond a stock block's | 388 M6.W.2 and 78 V7.M7.EN.1 (missed) | route1, 27466f7 |
| Static IR drop | at most 2% per rail | not measured | - |
| Hand-off views read back | every view | worst slack equal to sign-off's at func SS setup and FF hold | views1 on route1, f2c0d58 |

The placed cell count misses the specification's 50,000 by a factor of 2.6.
The planned counts assumed about 400 cells for a 16-bit multiplier, and the
flow maps one to about 1,400 ASAP7 cells. The design holds about 60 such
multipliers (12 in each actuator, 8 in the lanes, 8 in the term former, 6 in
each basis copy, and the solver's 32-bit multiplier), which no choice of
N_TERMS from 6 to 12 changes much (run place1).

## Status

The design is **not signed off**, and release 1.0 has not been made. The
last whole sign-off run is that of run route1 (flow of commit 27466f7,
RTL of commit 2cbf980), which ended SIGNOFF FAIL: it missed slack,
electrical, clocks, sdc and drc, left rtl, power and ir open, and passed
the other checks, lvs, antenna and equiv among them
([runs/route1.rst](runs/route1.rst)). The review of that run
([doc/design_review.rst](doc/design_review.rst), section 2) traced each
miss to its cause, and the fixes are in the flow since commit ac40b84: power
straps on M6 and M7, chains ordered by clock region, gate enable registers
placed before stitching, scan ports with real budgets and scan_out gated by
scan_en, a stronger clock trunk, an ECO stage on the routed database that
also rebuilds the clk_orx tree, and a workload at the func clocks. Run
route2 carries all of them. It reached global routing with no overflow,
-0.9 ps of setup and +10.0 ps of hold on global-route parasitics, and 4,211
hold buffers against 6,555. Detailed routing ended with no violation, and
the ECO stage's extraction read -13.9 ps of setup on 5 endpoints (route1:
-29.9 ps on 54, on the same extraction), which its repair brought to
+0.4 ps. The ECO's routing of the changed nets was still running when this
was written, so none of these fixes has yet been judged by the sign-off
command ([runs/route2.rst](runs/route2.rst)).

The clock tree misses its targets by the widest margin after routing.
Three attempts followed run route1, each judged at the CTS stage. Route2
kept the tree builder's regional trees with a stronger trunk (573.0 ps and
135.4 ps). Attempt B put all gates together at the junction with own
balanced regional trees (423.9 ps and 139.0 ps,
[runs/junction1.rst](runs/junction1.rst)), and showed that the far corners
lie about 313 um of clock path from the pin while the subtrees beside the
junction arrive about 100 ps earlier. Attempt C carried that tree on M5 to
M7 with BUFx24 upper levels and delayed the near subtrees by BUFx2 chains
([runs/junction2.rst](runs/junction2.rst)): 357.1 ps and 32.9 ps with
2,992 hold buffers, on clock wires estimated at M6's resistance, which holds
only if routing keeps the tree on those layers. Attempts B and C are kept
as patches and are not yet in the flow or routed.

`make signoff` has not yet run from a clean checkout, so no figure above
comes from one. The open items stand in [signoff/pending](signoff/pending),
each with its best figure. The rtl item there is a fault of the sign-off
command (see Build, test and hand-off).

RTL freeze is declared at commit 2cbf980, the last change to `rtl/`. Since
then coverage runs in CI, and any later RTL change needs a reason from a
report, a review or a failing test. The outline that 56% starting
utilization gives, measured on the synthesized area (19,494.9 um2 of cells
with flip-flops at scan size, 7,370.2 um2 of macros and 142.9 um2 of taps),
is a core of 268.974 um by 181.440 um and a die of 273.294 um by 185.760 um
(run place2), and the limits now hold the die area to it.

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
failed`. On a clean clone of commit ac40b84 with an empty HOME it passed all
six steps in 26 minutes (run ci2): function 9, flow 22, then 4 for the checks
of the placed database. The flow step sets the time, so the 20-minute aim is
missed by about 6 minutes.

The flow stages are `make synth`, `floorplan`, `pdn`, `place`, `scan`
(gates and enable registers to their regions, chain stitching), `tree`
(trunk, branches and regional trees), `cts` (regional balance and repair at
SS and FF), `grt`, `route`, `eco` (repair on the extracted routed database
and routing of the changed nets), `finish` and `gds`, each writing a
database under `build/dpd/`. A stage is rerun when the content of its inputs
changes. `NUM_CORES` (default 4) pins the OpenROAD thread count and
`ROUTE_CORES` (default 8) that of the detailed router, so a run repeats
exactly. At 8 threads the detailed router needs about 40 GB. Vectors for the
bench are made by `python3 model/gen_cases.py`.

    make signoff

rebuilds every stage to GDS and runs `signoff run signoff/dpd.toml` with the
project's own checks in `scripts/own_checks.sh` beside it: SLVT share,
utilization, gated share, the per-region clock table, the scan shift
simulation through all ten chains, the register check of the coefficient
banks, and the four-state reset check on the RTL and on the final netlist.
It takes about five hours and runs outside CI. Each own check was seen to
fail once on a bad input (runs/own_checks.rst, runs/scan_shift.rst and
runs/rtl_check.rst).

The sign-off command's rtl check pairs the packed coefficient banks of the
actuators by their printed names, so it compares slot 1 of the RTL with slot
4 of the netlist (runs/rtl_check.rst). That item stays open with a reason
that starts with 'tool:', and `scripts/check_rtl_arrays.py` stands in for
it: it cuts every flip-flop and proves each next state of the actuators and
of the affected u_cov registers equal to the RTL, with the bank bits paired
by index.

    make views

writes the hand-off views from the final database and the sign-off run's
parasitics into `build/dpd/views/` (GDS, LEF abstract, netlists with and
without physical cells, SPEF for each corner, SDC and Liberty for func and
shift at SS, TT and FF) and reads each back in the tool that takes it
(runs/views1.rst). The notes for chip integration are in
[doc/integration.rst](doc/integration.rst).
