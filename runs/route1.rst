.. ---------------------------------------------------------------------------
.. route1.rst  First pass through clock tree, routing and GDS
.. ---------------------------------------------------------------------------

=====================================================
Run route1: first pass to GDS and a whole sign-off run
=====================================================

This run took the placed database of run ci1 (RTL of commit 2cbf980, flow
through placement of commit 2227120) through the new stages of commits
e08618f to 9c03795: scan stitching, the clock trunk and regional trees,
balance and repair at SS and FF, global and detailed routing, fill and the
GDS merge. Stages ran at 4 threads and the detailed router at 12.

1 Scan chains
=============

The stitch stage formed ten chains in 17 s, with 32 mm of chain wire for
16,677 flip-flops. Every synchronizer first stage stands right ahead of its
second stage. The chains are listed in the following table.

=====  ========  ===========
Chain  Clock     Flip-flops
=====  ========  ===========
0-7    clk_core  2,054-2,057
8      clk_orx   152
9      pclk      86
=====  ========  ===========

The shift simulation (run scan1) passed on every chain of the stitched
database and of the database with the tree.

2 Clock tree
============

The gates were placed at the centre of their sinks and the trunk buffer at
the clk_core pin, with the junction 6 um under the covariance macros. The
branches were matched by BUFx2 stages in front of the short branches and by
sizing the branch buffers, which left a spread of 14.2 ps at the gates
(target 10 ps). The tree builder gave depths of 6 to 7 levels for COV
(9,060 registers) and 2 to 5 for the other regions, with 2,290 tree buffers
and 1,581 dummy loads.

The first balance attempt read clock nets without parasitics, because
estimate_parasitics leaves clock nets out while clocks are ideal, and the
regions came out 160 ps later than measured. The stage now sets propagated
clocks first. Pad buffers after the gates then brought the regional means
to the following figures (SS, 5% late derate, placement parasitics).

======  ==========  ==========  =========
Region  Before pad  After pad   Spread
======  ==========  ==========  =========
ACT_A   362.9 ps    448.5 ps    23.5 ps
ACT_B   364.5 ps    450.7 ps    15.9 ps
COV     441.1 ps    441.1 ps    104.4 ps
SOLVE   355.0 ps    441.5 ps    57.3 ps
CAP     333.3 ps    445.3 ps    115.2 ps
CTRL    369.6 ps    465.6 ps    64.5 ps
======  ==========  ==========  =========

The clock table of the repaired database 4_cts.odb gave a clk_core insertion
of up to 563.1 ps and a skew of 129.8 ps over all sinks, against 350 ps and
80 ps. clk_orx met both (256.8 ps and 58.3 ps). The causes are the long
path to the gates (about 205 ps from the pin at SS, where the plan allowed
115 ps), the depth of the COV tree, and a few late leaves of COV and CAP
(the slowest 1% of COV lie 30 to 80 ps behind its median). The regions were
padded to the deepest one, so every region inherits its insertion.

3 Repair and global routing
===========================

Repair after the tree met setup at placement parasitics (+6.7 ps) with 10
buffers and inserted 5,901 hold buffers, most on scan inputs between
regions. Global routing finished with no overflow on M2 to M7 (M2 39%, M3
32% of the derated tracks). On global-route parasitics the setup WNS was
-150.5 ps and hold -52.0 ps. Repair inserted 90 buffers, resized 241 cells
and added 654 hold buffers, which left -34.3 ps (TNS -946.6 ps) after the
incremental route and +8.1 ps of hold. The worst paths start in u_cov's
lane phase register and end in the multiplier rows of the same lane, with
the capture clock 47 ps earlier than the launch clock, which is the COV
tree's own spread.

4 Detailed routing, fill and GDS
================================

Detailed routing ran on M2 to M7 at 12 threads and reached 0 violations in
eight iterations and 105 minutes. Memory peaked at 45.7 GB of the machine's
47 GB, so a swap file was added while it ran, and the router should run at 8
threads on this machine next time. The violation count after each iteration
is given in the following table.

=========  ==========
Iteration  Violations
=========  ==========
0          40,261
1          5,430
2          3,784
3          124
4          8
5          1
6          1
7          0
=========  ==========

Most of the first iteration's violations were end-of-line keep-outs and
shorts on M2 at the cell pins (13,440 and 3,451). The routed design has
770 mm of signal wire (M2 205 mm, M3 281 mm, M4 167 mm, M5 54 mm, M6 59 mm,
M7 5 mm) and 1.46 million vias, and check_antennas found nothing. The first
finish stopped because the fill list held LVT cells only and the SLVT rows
need fill of their own flavour (DPL-0050). With both, 175,290 fill and decap
cells were placed, and KLayout merged the GDS with the macro cells left
empty, since the macro abstracts carry no layout.

5 Clock table
=============

The clock table of the final database, with the SS parasitics that the
sign-off run extracted, is given below as the script printed it (SS, 5%
late derate, ps).

::

    Region   Gate         Location        Gate  Earliest  Latest   Skew  Flops
    ACT_A    u_cg_act_a   187.06, 52.65  167.9    418.8    445.8   27.0   2073
    ACT_B    u_cg_act_b   178.09, 41.31  165.4    421.7    438.6   16.9   2073
    COV      u_cg_cov     116.26, 92.07  187.6    419.6    528.9  109.3   9060
    SOLVE    u_cg_solve   212.00, 126.90 167.1    422.3    482.1   59.9   1932
    CAP      u_cg_cap      47.84, 25.65  168.1    399.0    493.7   94.7    410
    CTRL     -            -                  -    427.6    496.7   69.1    897
    clk_orx  -            -                  -    161.3    210.0   48.7    156

    FAIL  clk_core max insertion  528.9 ps (limit 350 ps)
    FAIL  clk_core skew over all sinks  130.0 ps (limit 80 ps), 16457 sinks
    pass  clk_orx  max insertion  210.0 ps (limit 350 ps)
    pass  clk_orx  skew over all sinks   48.7 ps (limit 80 ps), 158 sinks
    pass  clk_core gated share 94.55% (15548 of 16445 flip-flops, least 85%)

The gates are clocked within 22.2 ps of each other after routing (14.2 ps
at placement). The COV gate is the latest, because its branch buffer was
sized down during matching and its branch runs longest on the routed wires.
