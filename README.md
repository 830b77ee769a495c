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

![Final layout of run signoff1 by clock region, with the macros, the regional gates and the clk_core trunk](runs/layout_regions.png)

The block specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review record is
[doc/design_review.rst](doc/design_review.rst), the test plan is
[doc/verification.rst](doc/verification.rst) and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

## Targets and results

The targets and the measured results are listed below. Each figure names the
run and the commit of the flow that made it; the runs are recorded in
[runs/](runs/). Run signoff1 is `make signoff` in a clean clone; its stages
up to global routing ran at commit 4963aff, detailed routing at 3e80497 and
the rest at c5a5a15, with unchanged inputs for every stage already run
([runs/signoff1.rst](runs/signoff1.rst), section 1).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput per branch | 4 cycles per sample | 4.000 at the func clocks | signoff1 bench, c5a5a15 |
| TX latency | at most 24 cycles | 23 | signoff1 bench, c5a5a15 |
| Update time | at most 55,000 cycles | 45,844 in the workload, 45,899 at most over all runs | signoff1 bench, c5a5a15 |
| Line and branch coverage | at least 90% | 99.7% and 99.5% | signoff1, c5a5a15 |
| Mutants | 85% of 30, 70% of 20 control | 100% and 70% | signoff1, c5a5a15 |
| Placed cells | about 50,000 | 135,563 (missed) | signoff1, c5a5a15 |
| Synthesized cells, planned size 100,000 x 1.5 | at most 150,000 | 132,829 | signoff1, c5a5a15 |
| Starting utilization | 56% | 55.44% (56.34% final) | signoff1, c5a5a15 |
| Outline | 3:2, long side east-west, die at most 50,768 um2 | 273.294 x 185.760 um (50,767 um2) | signoff1, c5a5a15 |
| Scan chains | ten, no clock mixed | ten, every chain shifts on the final netlist | signoff1, c5a5a15 |
| Hold buffers after the tree and global routing | as few as the skew allows | 3,671 (route2 4,211, route1 6,555) | signoff1, 4963aff |
| Global routing overflow, M2 to M7 | none | 0 | signoff1, 4963aff |
| Detailed routing, M2 to M7 | no violation | 0 after 6 iterations | signoff1, 3e80497 |
| clk_core insertion, SS | at most 350 ps | 395.6 ps (missed) | signoff1, c5a5a15 |
| clk_core skew, all sinks, SS | at most 80 ps | 75.8 ps | signoff1, c5a5a15 |
| clk_orx insertion and skew | 350 ps, 80 ps | 241.7 ps, 57.8 ps | signoff1, c5a5a15 |
| Regional gates clocked together | within 10 ps | 0.4 ps | signoff1, c5a5a15 |
| Setup, SS, both modes | 0 ps | +2.0 ps | signoff1, c5a5a15 |
| Hold, SS, TT and FF, both modes | 0 ps | +14.5 ps SS, +2.3 ps TT, -7.5 ps FF on 24 endpoints (missed) | signoff1, c5a5a15 |
| Clock pin slew, TT | at most 60 ps | 70.1 ps on 3 CTRL pins (missed) | signoff1, c5a5a15 |
| Data slew, SS | at most 320 ps | 342.0 ps on 2 pins (missed) | signoff1, c5a5a15 |
| Port buffers | a buffer at every port | scan_en meets logic (missed; fixed in the flow at 5243ab6, not run) | signoff1, c5a5a15 |
| Port registers from mean clock arrival | within 44.4 ps | pass | signoff1, c5a5a15 |
| Gated clk_core flip-flops | at least 85% | 94.55% | signoff1, c5a5a15 |
| SLVT share, final netlist | at most 32% of cells | 4.59% | signoff1, c5a5a15 |
| Four-state reset check | no unknown after reset | 0 errors on RTL and final netlist | signoff1, c5a5a15 |
| Registers of the coefficient banks against the RTL | every register | 4,263 of 4,263 proved | signoff1 rtl_arrays, c5a5a15 |
| LVS (metal traced to cell pins) | clean | pass | signoff1, c5a5a15 |
| DRC | no class beyond a stock block's | none, on 107 of 532 windows | signoff1, c5a5a15 |
| Power, workload at the func clocks | judged | 105.9 mW | signoff1, c5a5a15 |
| Static IR drop | at most 2% per rail | 3.16% VDD, 2.92% VSS (missed) | signoff1, c5a5a15 |
| Hand-off views read back | every view | every view read back; OpenSTA slack equal to sign-off's in both modes at SS, TT and FF | views2 on signoff1, c5a5a15 |

The placed cell count misses the specification's 50,000 by a factor of 2.7.
The planned counts assumed about 400 cells for a 16-bit multiplier, and the
flow maps one to about 1,400 ASAP7 cells. The design holds about 60 such
multipliers (12 in each actuator, 8 in the lanes, 8 in the term former, 6 in
each basis copy, and the solver's 32-bit multiplier), which no choice of
N_TERMS from 6 to 12 changes much (run place1).

## Status

The design is **not signed off**, and release 1.0 has not been made. Run
signoff1, `make signoff` from a clean clone, ended with the sign-off
command's verdict SIGNOFF FAIL: 20 checks passed (lvs, drc, equiv, bench,
gatesim, crossings and power among them); power, drc and sdc failed only on
pending rows that had become stale, and record on figures that differ from
route1's recorded ones; rtl, ir, slack, clocks and electrical were open on
their pending rows. [signoff/pending](signoff/pending) now lists exactly
the misses of that run, each with its figure and cause:

- hold -7.5 ps at FF on 24 endpoints inside the COV region, whose tree
  spreads over 75.0 ps after routing; the ECO stage swaps threshold
  flavours only and cannot add delay;
- clk_core insertion 395.6 ps against 350 ps (skew 75.8 ps meets 80 ps);
- clock-pin slew 70.1 ps at TT on three CTRL pins of one leaf;
- data slew 342.0 ps on two loads of one 25-load net, and the scan_en port
  without its own buffer (fixed in the flow since commit 5243ab6, not yet
  run);
- static IR drop 3.16% at the u_vec_0 register file; only three small
  register-file macros exceed 2%, fed by one or two M5 straps per rail, and
  every standard cell stays within 1.13%;
- the rtl check's register pairing, a fault of the command (see Build, test
  and hand-off);
- the record check, until a whole run writes its figures with --record.

The clock tree is attempt C ([runs/junction2.rst](runs/junction2.rst)):
the five regional gates sit together at the end of the trunk, each region
has its own balanced tree on M5 to M7 with BUFx24 upper levels, and BUFx2
chains delay the early subtrees. After routing it gave 395.6 ps and 75.8 ps
against route2's 457.1 ps and 87.0 ps and route1's 528.9 ps and 130.0 ps.
The ECO stage swaps cells between LVT and SLVT on the extracted routed
database, with no routing: on route2, the detailed router, started on the
routed database for 40 added cells, reported 1.56 million violations at 30%
of its first iteration ([runs/route2.rst](runs/route2.rst), section 6).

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
failed`. On a clean clone of commit 524cf80 with an empty HOME it passed all
six steps in about 23 minutes (run ci3): function 9, flow 20, then 3 for the
checks of the placed database (run ci2 at ac40b84: 26 minutes). The flow
step sets the time, so the 20-minute aim is missed by about 3 minutes.

The flow stages are `make synth`, `floorplan`, `pdn`, `place`, `scan`
(gates and enable registers to their regions, chain stitching), `tree`
(trunk, branches and regional trees), `cts` (regional balance and repair at
SS and FF), `grt`, `route`, `eco` (swaps between LVT and SLVT on the
extracted routed database, with no routing), `finish` and `gds` (the
streamed layout with the database's own wire rectangles added), each writing a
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
It took about 4 h 40 min in run signoff1 and runs outside CI. Each own check was seen to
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
(runs/views2.rst on run signoff1, runs/views1.rst on route1). The notes for chip integration are in
[doc/integration.rst](doc/integration.rst).
