.. ---------------------------------------------------------------------------
.. leafgap1.rst  Tree stage: leaves split, or far groups moved, at a register gap
.. ---------------------------------------------------------------------------

==================================================================
Run leafgap1: leaves split at a gap between two register groups
==================================================================

Run signoff2 missed the clock-pin slew limit at TT on two COV leaves whose
registers lay in two groups about 23 um apart (runs/signoff3.rst, section
1). The cause is in the tree stage, which splits a leaf only where its
registers span more than 60 um. This run tries the fix at that cause: a
leaf is also split where the largest gap between neighbouring registers,
along x or y, exceeds 12 um, at that gap. leafgap1.patch is the change of
flow/scripts/clock_tree.tcl and flow/scripts/cts_tree.tcl against commit
177771f.

The run copied the build of run signoff4 after its scan stage (the same
synthesis, placement and chains) and ran the tree, CTS and global-route
stages with the patch at 4 threads. It was judged at global routing and
not routed.

1 Tree stage
============

The tree stage split 22 leaves at a gap (COV 11, ACT_A 1, ACT_B 3, SOLVE 2,
CAP 3, CTRL 2) besides the 8 split by span. Both leaves of signoff2's miss
are among them, split exactly where the ECO clock step of run signoff3
moved registers::

    leaf clk_cov_leaf399: 18 sinks, gap 22.6 um along x, split 6 + 12
    leaf clk_cov_leaf411: 18 sinks, gap 22.6 um along x, split 5 + 13

Several splits leave a very small group on a leaf of its own (CAP leaf 30:
1 + 12; CAP leaf 5: 2 + 11; COV leaf 460: 15 + 2).

2 Against run signoff4 at the same stages
=========================================

The same stages of run signoff4, from the same scan database, read as
follows (CTS: the CTS stage's estimate; grt: after global-route repair)::

                                   signoff4        leafgap1
    CTS estimate, latest sink      359.2 ps        365.9 ps
    CTS estimate, earliest sink    324.8 ps        338.6 ps
    CTS setup / hold               +7.7 / +8.2 ps  +9.9 / +7.7 ps
    hold buffers at CTS            2,975           3,167
    grt before repair              -88.0 / -17.1   -120.1 / -31.5 ps
    grt after repair               +1.0 / +4.4 ps  -1.5 / -1.4 ps
    hold buffers at grt            516             811
    global-route wire              979,383 um      985,301 um

The split leaves add a buffer each to their parents, and the tree stage's
balance then aims every region later: the estimated insertion rises by
6.7 ps, on a target that is already missed (361.7 ps routed against
350 ps). The leaves with one or two registers clock them early, and hold
repair needs 487 more buffers. Global routing ends with setup and hold
short by 1.5 ps. The placement estimate does not show the slew miss at
all (31.9 ps on leaf 399 in signoff4's CTS database, against 64.5 ps
after routing), so the gain could only be judged after detailed routing.

3 Decision
==========

The patch is not taken into the flow: it costs insertion, hold buffers and
global-route slack, while the ECO clock step of commit 17e656b removes the
same miss on the routed database (run signoff3) and leaves the tree as it
is. A tree-stage fix that hangs a far group on the nearest leaf of the same
region with room, instead of on a new leaf, adds no buffer; it is run
leafgap2 (section 4).

4 Run leafgap2: far groups moved to near leaves
===============================================

leafgap2.patch (against commit 177771f) keeps every leaf and moves each
register of the smaller group of a leaf with a gap of more than 12 um to
the nearest other leaf of the same regional tree whose buffer lies within
20 um and that holds fewer registers than the region's leaf size; the leaf
buffer then moves to the centre of the registers it keeps. The run copied
the same scan database and ran the tree and CTS stages at 4 threads, beside
run signoff4's detailed routing; global routing was not run, since the
router's memory left no room for it.

The tree stage moved 95 registers (COV 58, every far group of the two
leaves of signoff2's miss among them: 6 of 6 on leaf 399 and 5 of 5 on leaf
411) and left 19 where no near leaf had room (SOLVE 6, CTRL 13). Its
balance read::

                                          signoff4     leafgap2
    latest sink after leaf strengthening  349.2 ps     353.1 ps (balance target)
    delay buffers of the balance          793          965
    latest sink after the balance         359.1 ps     363.2 ps
    CTS estimate, latest sink             359.2 ps     366.2 ps
    CTS setup / hold                      +7.7 / +8.2  +5.4 / +7.0 ps
    hold buffers at CTS                   2,975        3,166

The leaves that take the moved registers get slower, the latest of them
sets the balance target 3.9 ps later, and every region is padded to it
with 172 more delay buffers. The estimated insertion rises by 7.0 ps, as
in run leafgap1, so this attempt is not taken into the flow either. A fix
at the tree stage that does not move the balance target would need the
moved registers' leaves to stay under the target (for example by a
stronger leaf buffer where a leaf takes registers); it was not tried.
