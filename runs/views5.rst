.. ---------------------------------------------------------------------------
.. views5.rst  Hand-off views of run signoff5 and their readback
.. ---------------------------------------------------------------------------

================================================
Run views5: hand-off views of run signoff5
================================================

This run is ``make views NUM_CORES=4`` in the clean clone of run signoff5,
after its ``make signoff``, at commit ab02868. It wrote the views from the
final database (6_final.odb, 6_final.gds) and the parasitics of the
sign-off run (build/signoff/dpd/parasitics), and read each view back in
the tool that takes it, as run views3 did for signoff2 (runs/views3.rst
gives the files and the readback's steps). Make ran the sessions one
after the other: the views took 30 minutes and the readback 7, beside the
release run of the sign-off command (run release5) and CI run ci7.

1 Readback
==========

The readback (build/dpd/views/readback.txt) read:

* the GDS in KLayout: one top cell dpd, 163 cells, extent 273.294 by
  185.760 um within the abstract's outline, the four SRAM masters without
  layout;
* the LEF abstract in OpenROAD: 277 signal pins, none off the edge (south
  M5 144, north M5 1, west M4 66, east M4 66), VDD and VSS with 25 shapes
  each on M9;
* dpd_pg.v in OpenROAD: 317,928 instances, every supply pin on VDD or VSS;
* each of the six timing models in OpenROAD, each written in a session
  with only its corner's libraries loaded and from constraints without
  set_driving_cell: 423 arcs in func and 449 in shift, no pin missing or
  extra against the abstract;
* dpd.v (135,338 instances), each SPEF and each SDC in OpenSTA, for both
  modes at SS, TT and FF, whose worst slacks are compared with the
  sign-off run's in the following table (ps).

=====  ======  ============  ============  ====================
Mode   Corner  Setup         Hold          Sign-off, delta
=====  ======  ============  ============  ====================
func   SS      +3.40         +12.31        equal, 0.00
func   TT      +205.52       +10.65        equal, 0.00
func   FF      +302.79       +5.94         equal, 0.00
shift  SS      +170.99       +12.31        equal, 0.00
shift  TT      +342.76       +10.65        equal, 0.00
shift  FF      +431.09       +5.94         equal, 0.00
=====  ======  ============  ============  ====================

Every item of the readback passed (44 pass lines, none failed), and make
ended with status 0. Each SPEF leaves 150 drivers unannotated, none of
them with loads. The timing models rest on the SRAMs' typical-only views,
so they are estimates. The GDS holds 163 cells against signoff2's 160;
which three were added was not read.
