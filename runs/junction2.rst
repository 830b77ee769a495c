.. ---------------------------------------------------------------------------
.. junction2.rst  Clock tree on M5 to M7 with delay on near subtrees
.. ---------------------------------------------------------------------------

============================================================
Run junction2: upper-layer clock tree, near subtrees delayed
============================================================

This run (attempt C of the clock tree) took the scan-stitched database of
run junction1 (gates at the junction) through changed tree and balance
stages (cts_tree.tcl, cts.tcl, clock_tree.tcl and settings.tcl) at 4
threads. The scan stitch is that of junction1 and was not run again. It is
judged on the clock table at the tree stage (4_1_tree.odb) and at the CTS
stage (4_cts.odb). Nothing was routed. The changes are kept as
junction2.patch, a patch of the five files against commit ac40b84 that
holds attempt B's changes too.

Every figure in this record is taken with clock wires estimated at M6's
RC (0.0119 kOhm/um, 0.176 fF/um), by a copy of the clock table script that
sets this estimate before it estimates placement parasitics. The estimate
holds only if the router keeps the clock nets on M5 to M7, which was not
checked. The junction1 figures below are on the same estimate.

1 Changes
=========

The changes against junction1 are the following.

* Clock nets are routed on M5 to M7 (clock layers in settings.tcl, was M4
  to M7), and the tree and balance stages estimate clock wires with M6's RC
  in place of the platform's clock value.
* Tree edges get repeaters only beyond 150 um (was 70 um). Tree levels above
  the second and the repeaters are BUFx24 (was BUFx16f). Leaves stay BUFx8
  and second-level buffers BUFx16f.
* The size-only skew trim is replaced by delay chains of BUFx2 in series at
  the input of early tree buffers. The target is the latest leaf of all
  regions, after the latest leaves have tried BUFx12f. Each tree buffer
  takes whole BUFx2 delays (25 ps planned) of the least lateness of the
  leaves below it, less what its drivers already took, so that an early
  group is delayed once above its leaves. The estimate is then read back as
  SPEF again, and every leaf still early by more than half a measured stage
  takes more BUFx2 at its input.
* Each clk_core macro clock pin is driven by a BUFx12f of its own, placed at
  the pin and fed from the input net of the leaf buffer nearest the pin.
  Junction1 hung the pin on that input net directly, which would make the
  macros the earliest sinks once the leaves are matched. The clk_orx macros
  are unchanged.

The trunk, junction buffer, gates and CTRL stand-in are as in junction1.
The gate clock pins are reached at 93 ps in the clock table (95.5 to
95.9 ps in the tree stage's estimate, with the gate outputs at 123 ps). OpenROAD's tree builder still builds
clk_orx and pclk.

The trees as built are listed in the following table.

======  =====  ======  =============  ======  =========  =============
Region  Sinks  Leaves  Group fan-out  Levels  Repeaters  Macro buffers
======  =====  ======  =============  ======  =========  =============
COV     9,060  512     8              4       0          4
ACT_A   2,073  128     8              4       0          0
ACT_B   2,073  128     8              4       0          0
SOLVE   1,932  128     8              4       0          2
CAP     410    32      7              4       1          3
CTRL    897    64      7              4       0          0
======  =====  ======  =============  ======  =========  =============

As built, the latest sink of each leaf lay between 255.4 and 350.9 ps (tree
stage, estimate read back as SPEF). The latest leaves (clk_cov_leaf_buffer183,
clk_cov_leaf_buffer2 and clk_cov_leaf_buffer179 at 350.1 to 350.9 ps) tried
BUFx12f, which set the target at 349.2 ps. The first pass put 122 BUFx2 on
121 tree buffers, and the second pass 688 more at leaves, 810 in all. The
leaves then lay between 329.5 and 359.1 ps.

2 Results
=========

The clock table of junction1 (4_cts.odb) and of this run at the tree and
CTS stages is compared in the following table (SS, 5% late derate,
placement parasitics with clock wires at M6, ps).

========  ===============  ===============  ===============
Region    junction1, CTS   junction2, tree  junction2, CTS
          earliest-latest  earliest-latest  earliest-latest
========  ===============  ===============  ===============
ACT_A     285.8-350.4      328.6-350.8      328.6-350.9
ACT_B     298.4-350.0      326.4-349.1      326.4-349.1
COV       316.5-395.5      328.4-357.1      328.4-357.1
SOLVE     316.4-360.4      327.2-350.3      327.2-350.3
CAP       279.9-345.7      336.7-351.0      336.7-351.0
CTRL      260.4-356.0      324.1-353.8      324.1-353.8
clk_orx   201.7-257.6      201.7-257.6      201.7-257.6
========  ===============  ===============  ===============

The clk_core figures over all 16,457 sinks are given in the following
table, against limits of 350 and 80 ps and an aim of 330 and 70 ps.

==============================  ==========  ==========  ==========
Item                            junction1   junction2   junction2
                                CTS         tree        CTS
==============================  ==========  ==========  ==========
Maximum insertion               395.5 ps    357.1 ps    357.1 ps
Skew over all sinks             135.1 ps    32.9 ps     32.9 ps
Delay buffers (BUFx2)           0           810         810
==============================  ==========  ==========  ==========

The repair in the CTS stage leaves the clock network as the tree stage
built it, and the root trim of the balance was dropped (spread 33.5 ps
before and after), so the CTS-stage table equals the tree-stage one but
for 0.1 ps on ACT_A. Over all clk_core sinks the skew of 32.9 ps meets the
limit of 80 ps and the aim of 70 ps, and the maximum insertion of 357.1 ps
misses the limit of 350 ps by 7.1 ps. clk_orx meets both of its limits on
this estimate in both runs. The gated share is 94.55%.

Repair after the tree is compared in the following table (cts.tcl,
placement parasitics, scan_en at 0 for the reports).

==============================  ==========  ==========
Item                            junction1   junction2
==============================  ==========  ==========
Hold buffers (RSZ-0032)         5,544       2,992
Setup WNS                       -7.6 ps     +6.9 ps
Setup TNS                       -69.2 ps    0.0 ps
Hold WNS                        +6.4 ps     +8.2 ps
==============================  ==========  ==========

The junction1 repair ran with the platform's clock RC and this run's with
M6's, so the two columns are not on the same estimate. The setup paths of
this run were not analysed.

3 Worst sink path
=================

The worst clk_core sink at the tree stage passes the following stages (cell
delay, then wire delay to the next stage, ps).

.. code-block:: text

  Worst sink of COV: u_cov.best_metric\[29\]_reg/CLK
  clk_core (port)                              -                                    -       -    18.2     1
  clk_trunk_buffer                             BUFx16f_ASAP7_75t_L       136.7, 182.8    32.1    10.9     2
  clk_junction_buffer                          BUFx12f_ASAP7_75t_L        136.1, 94.0    30.0     2.0     7
  u_cg_cov.u_icg                               ICGx1_ASAP7_75t_L          131.3, 91.5    27.4     0.4     2
  clk_cov_root_buffer                          BUFx24_ASAP7_75t_L         132.4, 91.5    44.3    22.6     9
  clk_cov_level3_buffer7                       BUFx24_ASAP7_75t_L        200.1, 135.0    54.7    12.4     9
  clk_cov_level2_buffer61                      BUFx16f_ASAP7_75t_L       176.9, 170.6    36.1     3.1    10
  clk_delay_buffer148                          BUFx2_ASAP7_75t_L         199.9, 168.8    28.3     0.4     2
  clk_cov_leaf_buffer493                       BUFx12f_ASAP7_75t_L       199.9, 168.5    26.2     7.9    19

This leaf was among the latest as built and took BUFx12f, which made it
early by more than half a stage. The second pass gave it one BUFx2, which
takes 28.3 ps in front of a BUFx12f and put the leaf 8 ps past the target.
The root net of COV (9 pins across the
region) costs 22.6 ps of wire, and the third-level buffer 54.7 ps because
of the slow edge at its input.

4 Tries
=======

Three trees were built. Each was measured with the clock table at the tree
stage, as listed in the following table.

===  ==========================================================  =========  =======  ======
Try  Change                                                      Insertion  Skew     BUFx2
===  ==========================================================  =========  =======  ======
1    Macro pins on leaf output nets, 17 ps planned per BUFx2     419.5 ps   74.7 ps  587
2    BUFx8 per macro beside its leaf, 22 ps planned              393.9 ps   63.4 ps  740
3    BUFx12f per macro at its pin, 25 ps planned                 357.1 ps   32.9 ps  810
===  ==========================================================  =========  =======  ======

In try 1 the 25 fF macro clock pins on leaf output nets made those leaves
the latest (409.4 ps as built), which set the target, and the first pass
overshot because a BUFx2 in a chain takes 22 to 25 ps, not 17. In try 2
the macro buffers stood beside the leaf, up to 30 um from the macro pin,
and the wire to the pin took 24 to 51 ps, so the macro pins were the
latest sinks (393.9 ps at u_cov_b0.u_ram/clk). The nearest leaf was also
chosen from the macro's west edge rather than from its pin.

5 Faults found
==============

* In try 2 each macro buffer's output net had the name of the buffer. The
  estimate written as SPEF names the net's nodes as net:index, which the
  reader took for pins of the instance of that name (420 STA-1652
  warnings), so those nets timed without wire in the tree stage. The nets
  are now named after the leaf net.
* The second pass only adds delay. Leaves that the first pass overshot
  stay late, which set the maximum insertion 8 ps above the target.

6 Not checked and open
======================

* The maximum insertion (357.1 ps at both stages) misses the
  specification's limit of 350 ps and the aim of 330 ps. The target is set
  by the far COV leaves as built (350.9 ps). A lower target needs a faster
  far reach than four buffer levels below an ICGx1, and the overshoot of
  the second pass removed.
* 810 BUFx2 stand in the clock network. Their area, power and the
  clock-pin slew of the tree were not measured, nor was the clock at TT.
* The M6 estimate was not compared with routing. The clock nets were not
  routed, so it is unknown whether the router keeps them on M5 to M7, and
  no sign-off check, scan shift simulation or enable path report was run.
* clk_orx is built by the tree builder with the M6 estimate in the stage.
  Its clock table row is unchanged (201.7 to 257.6 ps).
* Section 5 of the specification was not changed.
