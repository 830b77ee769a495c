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

![Routed layout, metal layers M2 to M9 (run route1)](runs/layout_route.png)

The block specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review record is
[doc/design_review.rst](doc/design_review.rst), the test plan is
[doc/verification.rst](doc/verification.rst) and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Run route1 took it through scan
stitching, the clock trunk and regional trees, repair at SS and FF,
detailed routing on M2 to M7 with no violation, fill and GDS, and then
through a whole sign-off run on the final database. That run passed lock,
design, bench, coverage, mutants, size, gatesim, equiv, structure,
crossings, placement, macros, grid, antenna, lvs, corners, parasitics,
constrained and exceptions. It missed slack (setup -29.9 ps at SS, hold
-6.2 ps at FF), electrical, clocks, sdc and drc, and could not judge power
and IR drop, since the workload runs clk_orx faster than func signs it off.
Routing passed too. The rtl check found 503 of 17,128 registers that do
not match the RTL, mostly from the flat names of two register arrays, which
is not yet examined. The run ended SIGNOFF FAIL, because 15 pending rows had
become stale; the list now holds exactly its misses, each with its figure,
and [runs/route1.rst](runs/route1.rst) gives the tool's lines and causes.
The open items stand in [signoff/pending](signoff/pending).

RTL freeze is declared at commit 2cbf980, the last change to `rtl/`. Since
then coverage runs in CI, and any later RTL change needs a reason from a
report, a review or a failing test. The outline that 56% starting
utilization gives, measured on the synthesized area (19,494.9 um2 of cells
with flip-flops at scan size, 7,370.2 um2 of macros and 142.9 um2 of taps),
is a core of 268.974 um by 181.440 um and a die of 273.294 um by 185.760 um
(run place2), which the limits can now fix.

The targets and the measured results are listed below. Each figure names the
run that made it; the runs are recorded in [runs/](runs/).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per branch | 4 cycles per sample | 4.000 | bench workload, commit 2cbf980 |
| TX latency | at most 24 cycles | 23 | bench, all runs, commit 2cbf980 |
| Update time | at most 55,000 cycles | 45,663 | bench, commit b02b9bb |
| Line and branch coverage | at least 90% | 99.7% and 99.5% | signoff coverage, commit ef9a925 |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30; 14 of 20 control | signoff mutants, commit ef9a925 |
| Placed cells | about 50,000 | 129,616 placed, 140,233 logic cells final (missed) | place2, route1 |
| Utilization of the final database | reported | 57.40% | route1, check_utilization |
| Synthesized cells, planned size 100,000 x 1.5 | at most 150,000 | 132,839 | place2 |
| Starting utilization | 56% | 55.44% | place2, check_utilization |
| Outline | 3:2, long side east-west | 269.0 x 181.4 um (1.48:1) | place2 |
| SLVT share | at most 32% of cells | 9.7% at synthesis | place2, check_vt_share |
| Scan chains | ten, no clock mixed | ten, every chain shifts | scan1 |
| Global routing overflow, M2 to M7 | none | 0 | route1 |
| clk_core setup after global routing, SS | 0 ps | -34.3 ps, TNS -946.6 ps | route1, grt stage |
| Hold after global routing, SS and FF | 0 ps | +8.1 ps | route1, grt stage |
| clk_core insertion, SS, routed | at most 350 ps | 528.9 ps (missed) | route1, clock table on 6_final.odb |
| clk_core skew, all sinks, routed | at most 80 ps | 130.0 ps (missed) | route1, clock table on 6_final.odb |
| clk_orx insertion and skew, routed | 350 ps, 80 ps | 210.0 ps, 48.7 ps | route1, clock table on 6_final.odb |
| Regional gates clocked together, routed | within 10 ps | 22.2 ps (missed) | route1, clock table on 6_final.odb |
| Detailed routing, M2 to M7 | no violation | 0 after 8 iterations | route1 |
| Setup, func, SS, extracted | 0 ps | -29.9 ps, 54 endpoints, TNS -614.6 ps (missed) | route1, signoff slack |
| Hold, SS, TT and FF, both modes | 0 ps | -0.8, -3.3 and -6.2 ps on scan_in ports (missed) | route1, signoff slack |
| Clock pin slew, TT | at most 60 ps | 88.3 ps on 22 clk_orx pins (missed) | route1, signoff clocks |
| Data slew, SS | at most 320 ps | 350.9 ps on 22 pins (missed) | route1, signoff electrical |
| Port registers from mean clock arrival | within 44.4 ps | 56.0 ps on 2 of 147 (missed) | route1, signoff clocks |
| Gated clk_core flip-flops, routed | at least 85% | 94.55% | route1, check_gated_share |
| SLVT share, final netlist | at most 32% of cells | 4.35% | route1, check_vt_share |
| Scan shift through all chains, final database | every chain | ten of ten pass | route1, scan_shift |
| LVS (metal traced to cell pins) | clean | pass | route1, signoff lvs |
| DRC | no class beyond a stock block's | 388 M6.W.2 and 78 V7.M7.EN.1 (missed) | route1, signoff drc |
| Static IR drop | at most 2% per rail | not measured (dpd:power) | route1 |

The placed cell count misses the specification's 50,000 by a factor of 2.6.
The planned counts assumed about 400 cells for a 16-bit multiplier, and the
flow maps one to about 1,400 ASAP7 cells. The design holds about 60 such
multipliers (12 in each actuator, 8 in the lanes, 8 in the term former, 6 in
each basis copy, and the solver's 32-bit multiplier), which no choice of
N_TERMS from 6 to 12 changes much (run place1).

The clock tree misses its insertion and skew targets. The path from the pin
to the regional gates takes about 205 ps at SS where the plan allows 115 ps,
the COV tree (9,060 registers over most of the north band) is 6 to 7 levels
deep, and every region is padded to the deepest one, so each inherits its
insertion. The same spread inside COV (about 47 ps between neighbouring
leaves) sets the worst setup paths after global routing (run route1).

## Build and test

The tools are the machine's Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off. The test command, which CI runs, is

    make ci

It runs the reference model's self-test, `signoff run --only
lock,design,bench,mutants,coverage`, the flow through global placement with
the constraint and floorplan checks, and `signoff run --early` on the placed
database, and closes with a line `ci: N passed, N failed`. On a clean clone of
commit 2227120 it passed all six steps in 35 minutes (function 8, flow 19,
constraint checks 3, early sign-off 5), which is over the 20-minute aim.
Coverage added about 4 minutes to the function step since then.

The flow stages are `make synth`, `floorplan`, `pdn`, `place`, `scan`
(chain stitching), `tree` (trunk, branches and regional trees), `cts`
(regional balance and repair at SS and FF), `grt`, `route`, `finish` and
`gds`, each writing a database under `build/dpd/`. A stage is rerun when the
content of its inputs changes. `NUM_CORES` (default 4) pins the OpenROAD
thread count and `ROUTE_CORES` (default 12) that of the detailed router, so
a run repeats exactly. Vectors for the bench are made by
`python3 model/gen_cases.py`.

    make signoff

rebuilds every stage to GDS, runs `signoff run signoff/dpd.toml` and then
the project's own checks in `scripts/own_checks.sh`: SLVT share, utilization,
gated share, the per-region clock table, the scan shift simulation through
all ten chains, and the four-state reset check on the RTL and on the final
netlist. It takes several hours and runs outside CI. Each own check was seen
to fail once on a bad input (runs/own_checks.rst and runs/scan_shift.rst).
The SDC sets no clock-path slew limit, so no clock slew check of its own is
needed beyond the sign-off command's.
