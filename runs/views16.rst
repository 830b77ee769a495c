.. ---------------------------------------------------------------------------
.. views16.rst  Hand-off views of run signoff16 and their readback
.. ---------------------------------------------------------------------------

================================================
Run views16: hand-off views of run signoff16
================================================

This run is ``make views NUM_CORES=4`` in the clean clone of run
signoff16, after its ``make signoff``, at commit 9074ae3, with an empty
HOME. It wrote the views from the final database (6_final.odb,
6_final.gds) and the parasitics of the sign-off run
(build/signoff/dpd/parasitics), each timing model in a session with only
its corner's libraries loaded and from constraints without
set_driving_cell, and read each view back in the tool that takes it, as
run views3 did for signoff2 (runs/views3.rst gives the files and the
readback's steps). It ran from 18:36 to 19:02, beside run record16, and
make ended with status 0.

Readback
========

The readback (build/dpd/views/readback.txt) read:

* the GDS in KLayout: one top cell dpd, 199 cells, 42 layers, extent
  258.282 by 174.960 um within the abstract's outline, the four SRAM
  masters without layout;
* the LEF abstract in OpenROAD: 277 signal pins, none off the edge (south
  M5 144, north M5 1, west M4 66, east M4 66), VDD and VSS with 24 shapes
  each on M9;
* dpd_pg.v in OpenROAD: 294,159 instances (131,957 core cells, 10
  macros, and spacers, taps and ties), every supply pin on VDD or VSS;
* each of the six timing models in OpenROAD: 423 arcs in func and 449 in
  shift, no pin missing or extra against the abstract;
* dpd.v (132,384 instances), each SPEF and each SDC in OpenSTA, for both
  modes at SS, TT and FF, whose worst slacks are compared with the
  sign-off run's in the following table (ps).

=====  ======  ============  ============  ====================
Mode   Corner  Setup         Hold          Sign-off, delta
=====  ======  ============  ============  ====================
func   SS      +2.35         +26.66        equal, 0.00
func   TT      +210.30       +16.86        equal, 0.00
func   FF      +296.11       +7.11         equal, 0.00
shift  SS      +128.92       +11.23        equal, 0.00
shift  TT      +358.20       +8.78         equal, 0.00
shift  FF      +482.07       +6.66         equal, 0.00
=====  ======  ============  ============  ====================

Every item of the readback passed (44 pass lines, none failed). Each SPEF
leaves 146 drivers unannotated, none of them with loads. The timing models
rest on the SRAMs' typical-only views, so they are estimates.
