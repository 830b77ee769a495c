.. ---------------------------------------------------------------------------
.. leafround.rst  Tree stage: leaf delay chains that never overshoot the target
.. ---------------------------------------------------------------------------

==================================================================
Run leafround: leaf delay chains rounded down at the tree stage
==================================================================

The clk_core insertion of run signoff5 is 361.7 ps at SS against 350 ps,
at a SOLVE sink whose leaf carries two BUFx2 delays from the tree stage's
balance (signoff/pending, row clock_insertion). The tree stage gives each
leaf that is still early the whole number of BUFx2 stages nearest to its
lateness (round), so a leaf can end up to half a stage (about 12.7 ps)
past the target. In signoff5's tree stage the target was 349.2 ps and the
latest sink after the leaf chains 359.1 ps. This run tries a leaf round
that never passes the target by more than 3 ps (floor of the lateness
plus 3 ps), which leaves a leaf up to one stage early instead.
leafround.patch is the change of flow/scripts/cts_tree.tcl against commit
bf8732f.

The run copied the build of run signoff5 after its scan stage (the same
synthesis, placement and chains), ran the tree, CTS and global-route
stages with the patch at 4 threads (make kept every earlier stage on its
content stamps), and was judged at global routing. The project's clock
table (scripts/clock_table.tcl, SS, 5% late derate) was run on the
global-route database of both runs, with parasitics estimated from global
routing, which read about 36 ps later than signoff5's extraction of the
routed wires (397.7 against 361.7 ps).

1 Against run signoff5 at the same stages
=========================================

=======================================  ==============  ==============
Figure                                   signoff5        leafround
=======================================  ==============  ==============
Tree: leaf delay buffers (all delays)    684 (793)       413 (522)
Tree: latest sink after the chains       329.2-359.1 ps  325.3-350.6 ps
CTS estimate: region maxima              351.2-359.2 ps  345.1-349.1 ps
CTS estimate: spread of all sinks        34.4 ps         28.3 ps
CTS: setup, hold, hold buffers           +7.7, +8.2 ps,  +10.7, +7.6 ps,
                                         2,975           2,864
Global route, raw: setup, hold           -88.0, -17.1    -117.3, -25.8
Global route, repaired: setup, hold,     +1.0, +4.4 ps,  -4.7, +9.5 ps,
hold buffers                             516             499
Clock table on global routing:           397.7 ps,       399.7 ps,
insertion, skew                          57.4 ps         65.4 ps
Clock table on global routing: SOLVE     366.5-391.1 ps  365.6-391.0 ps
=======================================  ==============  ==============

2 Finding
=========

The round-down lowered the insertion at the CTS stage by 10.1 ps (359.2 to
349.1 ps), with 271 fewer delay buffers and 111 fewer hold buffers, but
not on global-routing parasitics, where the insertion stayed at 399.7 ps
against 397.7 ps and the skew rose from 57.4 to 65.4 ps. The worst SOLVE
sink there passes the root buffer's 40 to 45 ps of wire to a level-3
BUFx24 about 100 um east (53 to 55 ps of cell delay) in both runs; the
worst COV sink in the trial is on clk_cov_leaf_buffer399, behind 25, 28
and 19 ps of wire on the upper levels. So the leaf chains' overshoot is not
what sets the insertion once the clock wires are routed: the long upper
branches of SOLVE and COV are. Setup at global routing also lost 5.7 ps.
The change was not taken into the flow.
