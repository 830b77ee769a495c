.. ---------------------------------------------------------------------------
.. signoff3.rst  ECO stage with clock-pin moves on run signoff2's routed database
.. ---------------------------------------------------------------------------

=====================================================================
Run signoff3: ECO stage with clock-pin moves on signoff2's routing
=====================================================================

This run is ``make signoff NUM_CORES=4 ROUTE_CORES=8`` at commit 177771f in
the clone and build folder of run signoff2. Every stage up to detailed
routing had the same content stamp as in signoff2, so make kept those
databases and ran again only the ECO stage, finish, GDS, the sign-off
command and the own checks. It is the first run of the ECO stage's clock
step (commits 17e656b and 177771f), made for the clock-pin slew miss of
run signoff2, and of the hold round's target of +3 ps.

The run did not end on record: the machine was replaced while the sign-off
command ran, and the build folder, the logs and the reports were lost with
it. The figures below were read from the run's logs and reports while it
ran. The final verdict and the results of the checks rtl, routing, goals
and record of make's sign-off run were not seen, and the power and IR
figures were not read. Run signoff4 (runs/runs.rst) repeats the flow at
the same commit from a clean clone.

1 Cause of the clock-pin slew miss
==================================

Run signoff2 left 64.5 ps of clock-pin slew at TT on nine clk_core pins
(limit 60 ps). The extracted clock nets of signoff2's routed database were
read leaf by leaf (TT, the ECO stage's extraction):

* The leaf clk_cov_leaf_buffer399 (BUFx8 at 132.6, 135.0 um) drives 12
  registers beside it and 6 at x = 109.3 um, 23 um away. The tree stage's
  median split had put both groups on one leaf. The driver's own edge is
  29 ps; the far sinks see 60.9 to 64.5 ps after 16.5 ps of wire delay.
  SLVT on the leaf and its parent gave only 62.5 ps in a trial, since the
  wire sets the edge.
* The leaf clk_cov_leaf_buffer411 has the same pattern: six registers at
  x = 139.7 um, apart from the rest, at 58.3 to 61.2 ps.

The cause is in the tree stage: a leaf whose registers fall into two groups
with a gap between them is not split unless its span exceeds 60 um. That fix
at the tree stage changes every later stage and was not made in this run.
The ECO stage's clock step stands in for it on the routed database.

2 ECO clock step
================

The clock step (flow/scripts/eco_clock_select.tcl, then
flow/scripts/eco_clock_apply.tcl) reads the routed database at TT with its
own extraction, takes every register clock pin over 55 ps of slew, and
moves each to the nearest leaf of the same region (the same gate ancestor)
within 20 um, at most 24 registers in all. A move is kept only if setup at
SS keeps 3 ps after 1.5 times the change of clock arrival and hold at FF
keeps 2 ps. The leaf nets that changed are routed again by incremental
global routing and detailed routing.

The step found 11 pins over 55 ps and kept all 11 moves:

==================================  ====================  =================  ======================
Registers                           From leaf             To leaf            Arrival change
==================================  ====================  =================  ======================
6 registers at x = 109.3 um (COV)   clk_cov_leaf399       clk_cov_leaf398    -4.2 to -5.0 ps
mem_wdata[4], rows_im[36] (COV)     clk_cov_leaf411       clk_cov_leaf432    -10.6, -10.5 ps (hold
                                                                             left 3.1, 16.2 ps)
apb_macro_2[1], load_first,         clk_cov_leaf411       clk_cov_leaf401    +2.6 to +3.4 ps
apb_pipe[1] (COV)
==================================  ====================  =================  ======================

Five leaf nets were routed again. The detailed router at 8 threads took
57 minutes: 10.5 minutes of pin access, then iterations with 25, 9, 9 and
0 violations (28, 28, 0.5 and 0.25 minutes), with a peak of 46.5 GB of the
machine's 48. The first attempt of the run, at commit 17e656b, stopped in
the apply script, which looked the moved registers up by name while the
database keeps their brackets escaped; commit 177771f finds them through
the timing graph, and make was called again at that commit.

3 Repair on the routed wires
============================

The ECO stage's swaps then ran on the database with the moved pins (SS
setup, worst hold of SS, TT and FF)::

    routed      setup  -5.0 ps   hold  +0.6 ps
    setup/slew  6 cells swapped to SLVT            setup  +3.4 ps
    hold 1      9 capture-side clock buffers to SLVT   hold  +1.9 ps, setup +3.4 ps
    hold 2      no candidate

The nine clock buffers of the hold round are clk_cap_root_buffer,
clk_cap_level3_buffer0, clk_cap_level2_buffer0, a CAP repeater and the
macro leaf buffer of CAP, clk_cov_leaf_buffer491_macro,
clk_delay_buffer133, clk_cov_level2_buffer61 and clk_cov_level3_buffer7.
The hold target of +3 ps was not reached: the second round found no
capture-side buffer left to swap.

4 Clock table
=============

The project's clock table on the final database (scripts/clock_table.tcl,
SS, 5% late derate) read 361.7 ps of clk_core insertion (limit 350 ps,
missed as in signoff2) and 57.0 ps of skew over all 16,457 sinks (limit
80 ps; signoff2 46.3 ps). The hold swaps made the capture-side branches
earlier: COV spreads from 309.4 to 355.4 ps and CAP from 304.7 to
344.0 ps (signoff2: 315.4 to 354.8 and 332.5 to 348.7). clk_orx read
243.1 ps and 57.8 ps and meets both limits.

5 Sign-off run
==============

The sign-off command (signoff 1.6d, as make calls it) reported these
results before the machine was replaced:

* passed: lock, size, placement, structure, design, grid, bench,
  coverage, crossings, equiv, lvs, electrical, parasitics, corners, slack
  (42 of 42 items), power, macros, gatesim, drc, mutants, ir, exceptions,
  constrained and sdc;
* clocks failed only because nothing failed under the pending row
  dpd:clocks any more: the clock-pin slew at TT is met on every pin;
* rtl, routing, goals, record and the verdict were not seen.

A second sign-off run beside it, ``signoff run signoff/dpd.toml --record
--out build/signoff/record`` (run record3), reported the same results for
those checks, and its rtl check reported 501 of 17,127 registers, the
figure of runs signoff1, record2, release1 and rtl17. Its verdict was not
seen, and the runs/signoff.csv it wrote was lost with the build, so the
committed file still holds run signoff2's figures.

The project's own checks ran beside the sign-off command. Seven passed:
vt_share (SLVT 4.35%), utilization (55.44% starting, 56.31% final),
gated_share (94.55%), scan_shift (all ten chains, 2,514 s), rtl_arrays,
reset_x_rtl and reset_x_gate (531 samples, 0 errors). clock_table failed
on the clk_core insertion of 361.7 ps.

6 Open
======

* The verdict of the run was not seen; run signoff4 repeats it from a
  clean clone.
* clk_core insertion 361.7 ps against 350 ps, unchanged by this run.
* Hold at FF is +1.9 ps, short of the hold round's target of +3 ps.
* The tree stage still puts two register groups with a gap between them
  on one leaf; the ECO clock step moves them after routing, at the cost of
  a detailed-routing pass of about an hour and a memory peak of 46.5 GB.
* The rtl check's 'tool:' row stays open (501 of 17,127 registers).
