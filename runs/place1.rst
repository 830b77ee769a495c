.. ---------------------------------------------------------------------------
.. place1.rst  First global placement of the full design
.. ---------------------------------------------------------------------------

==================================
Run place1: first full placement
==================================

The first full synthesis and global placement ran on the RTL of commit
a254d86 with ABC's speed script and no delay target, at 6 threads. Synthesis
gave 157,089 cells (143,629 without ABC's buffers), 15,899 flip-flops and
21,040 um2 of cell area at scan size. The floorplan sized the core to
276.6 x 185.8 um for 55.7% utilization.

The placed timing at SS with scan flip-flops, 5% derates and 25 ps of
uncertainty, as printed by the place stage, was:

::

    clock        WNS (ps)     TNS (ps)    failing
    clk_core       -299.3    -158551.4       1614
    clk_orx        2129.8          0.0          0
    pclk           4294.4          0.0          0

The worst endpoints were the alignment metric of u_cov (-299 ps), the error
term of the term former (-265 ps), the lane accumulators (-257 ps), the
solver's vector updates (-234 ps), the actuator slot sums (-211 ps) and the
basis square root (-148 ps). The worst path ran 1,135 ps through 30 levels
of small cells.

Two causes were found. Several paths were long in the RTL, so the alignment
metric, the error term, the lane adders and the solver updates each got one
more register stage (commit b02b9bb), and the actuator sum was kept in
carry-save form (commit 2cbf980). The larger cause was the mapping: ABC's
speed script has no delay target, so ABC estimated the whole design's longest
path at 1,139 ps and relaxed every shorter path up to it during area
recovery. Units synthesized alone showed +257 to +290 ps of slack, and the
same paths in the flat netlist were already 96 to 135 ps short before
placement. The flow now gives ABC the clock period as its target, which is
recorded in run place2.

The check of constrained endpoints listed 15,899 scan-in pins of the swapped
flip-flops, which are tied until the chains are stitched.

The size parameter was tried on the same script and RTL. N_TERMS = 6 gave
154,994 synthesized cells against 157,089 for N_TERMS = 8, because the
actuator's four-cycle slot keeps two lanes of six multipliers for any count
from 5 to 8, and only the banks and slot selects shrink. Neither value comes
near the specification's 50,000 cells, so N_TERMS stays at 8.
