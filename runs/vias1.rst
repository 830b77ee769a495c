.. ---------------------------------------------------------------------------
.. vias1.rst  Layout checks of the sparse rail vias on a routed database
.. ---------------------------------------------------------------------------

===========================================================
Run vias1: grid, routing, DRC and IR with sparse rail vias
===========================================================

Since commit 45b9644 the power grid joins the M1 and M2 rails with vias
288 nm apart (505,622 V1 cuts against pdngen's 4,037,606), which cut the
detailed router's memory (run routemem, run signoff7). No sign-off run had
yet judged the grid, the DRC deck or the static IR drop with these vias.

This run took run signoff7's routed database (5_2_route.odb of commit
181c8e8, before its ECO stage) as the ECO stage's output, ran the finish
and GDS stages of commit d3bff2d on it (fill, final database, DEF, the
streamed GDS with the database's wire rectangles), and then ran
``signoff run signoff/dpd.toml --only grid,routing,drc,ir`` (signoff 1.6d)
on that build, in a clone of d3bff2d, beside the synthesis to CTS stages
of run signoff8. The database has no ECO changes, so its timing was not
judged. The command ended::

    SIGNOFF PARTIAL dpd (not signed off): 4 passed

The items as the command printed them are listed in the following table,
beside run signoff5's, which had pdngen's dense rail vias.

================  ==========================================  ==========================
Item              vias1                                       signoff5
================  ==========================================  ==========================
grid              7 of 7, no supply pin or shape cut off      7 of 7
routing           0 of 139,740 signal nets open, 0 shorts,    6 of 6
                  0 violations
drc               0 wires, vias or pins of the database       3 of 3, 65,468 markers
                  missing from the GDS, 0 cells differing,    in the same 19 rules
                  258 rules on 107 of 532 windows; 65,536
                  markers in 19 rules that stock blocks
                  break too, not judged
ir, VDD           1.7186% (12.0 mV at                         1.6023% (11.2 mV)
                  clk_cov_level3_buffer6)
ir, VSS           1.6074% (11.3 mV at hold20610)              1.5271% (10.7 mV)
wire length       748,388 um, 1,435,352 vias                  744,435 um
================  ==========================================  ==========================

The check times were 120 s (grid), 822 s (routing), 759 s (drc) and
1,048 s (ir). The sparse rail vias leave the grid connected and clean
under the DRC deck, and the static drop rises by 0.12 points on VDD and
0.08 on VSS, within the specification's 2%. The worst VDD point moved
from u_vec_1.u_rf in the east to the COV level-3 clock buffers near the
centre of the die. The database differs from signoff7's final one only by
the ECO stage, and from run signoff8's by the tree repeaters of run
repeat1, so the sign-off run of signoff8 judges these items again.
