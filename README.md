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

![Placed layout](runs/layout_place.png)

The block specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review record is
[doc/design_review.rst](doc/design_review.rst), the test plan is
[doc/verification.rst](doc/verification.rst) and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The RTL, the bench and the flow through
global placement are in place. Clock tree, routing, GDS and a whole sign-off
run have not been made yet, so every layout, timing and deck check is open.
The open items stand in [signoff/pending](signoff/pending). RTL freeze has
not been declared, so the outline is still derived from each synthesis.

The targets and the measured results are listed below. Each figure names the
run that made it; the runs are recorded in [runs/](runs/).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per branch | 4 cycles per sample | 4.000 | bench workload, commit 2cbf980 |
| TX latency | at most 24 cycles | 23 | bench, all runs, commit 2cbf980 |
| Update time | at most 55,000 cycles | 45,663 | bench, commit b02b9bb |
| Placed cells | about 50,000 | 129,616 (missed) | place2 |
| Synthesized cells, planned size 100,000 x 1.5 | at most 150,000 | 132,839 | place2 |
| clk_core setup at placement, SS, 5% OCV | WNS no worse than -44 ps | -25.0 ps, 2 endpoints | place2 |
| clk_orx and pclk setup at placement | 0 ps | +2,111 and +4,316 ps | place2 |
| Starting utilization | 56% | 55.4% | place2 |
| Outline | 3:2, long side east-west | 269.0 x 181.4 um (1.48:1) | place2 |
| SLVT share | at most 32% of cells | 9.7% at synthesis | place2 |
| Gated clk_core flip-flops | at least 85% | about 94% (estimate from unit synthesis) | not measured on a layout |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30; control bar met | signoff mutants, commit 15a38cd |
| Insertion delay and skew, clk_core and clk_orx | 350 ps, 80 ps | not built | no clock tree yet |
| Setup and hold at SS and FF, both modes | 0 ps | not run | no routed database yet |
| Static IR drop | at most 2% per rail | not run | no routed database yet |
| DRC, LVS, antennas | clean | not run | no GDS yet |

The placed cell count misses the specification's 50,000 by a factor of 2.6.
The planned counts assumed about 400 cells for a 16-bit multiplier, and the
flow maps one to about 1,400 ASAP7 cells. The design holds about 60 such
multipliers (12 in each actuator, 8 in the lanes, 8 in the term former, 6 in
each basis copy, and the solver's 32-bit multiplier), which no choice of
N_TERMS from 6 to 12 changes much (run place1). The 16,677 scan flip-flops
are swapped in but not yet stitched into chains, and their SI pins are the one
stated exception of the constrained-endpoint check.

## Build and test

The tools are the machine's Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog and Python 3, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off. The test command, which CI runs, is

    make ci

It runs the reference model's self-test, `signoff run --only
lock,design,bench,mutants`, the flow through global placement with the
constraint and floorplan checks, and `signoff run --early` on the placed
database, and closes with a line `ci: N passed, N failed`. On a clean clone of
commit 2227120 it passed all six steps in 35 minutes (function 8, flow 19,
constraint checks 3, early sign-off 5), which is over the 20-minute aim, and
gave the same placed timing as run place2 at 4 threads.

The flow stages are `make synth`, `make floorplan`, `make pdn` and
`make place`, each writing a database under `build/dpd/`. A stage is rerun
when the content of its inputs changes. `NUM_CORES` (default 4) pins the
OpenROAD thread count, so a run repeats exactly. Vectors for the bench are
made by `python3 model/gen_cases.py`.
