.. ---------------------------------------------------------------------------
.. signoff14.rst  make signoff of the PHASE and ORx stop mend
.. ---------------------------------------------------------------------------

==============================================================
Run signoff14: the PHASE and ORx stop mend from a fresh clone
==============================================================

Run signoff14 is ``make signoff`` in a fresh clone of commit cf8a4ec (the
mend of commit fe14f2a with the pin stage of commit cf8a4ec), beside the
locked limits, with an empty HOME and a plain build/ folder, at
NUM_CORES=4 and ROUTE_CORES=12, started at 20:27. During detailed routing
the clone was moved to commit 0a4bba1, which adds the gate-enable hold to
the Block Specification (section 5.2) and two bench checks of the ACT_A
clock against COMMAND and frame_trig (Lauenburg-DPD Verification Plan,
section 2). Those commits change no input of a flow stage, so the layout
to the ECO stage is that of cf8a4ec. The pin stage failed on that commit
and ran again on commit 8ce0912 (section 3), so the sign-off command and
the own checks ran on the layout and bench of 8ce0912.

1 Stages to detailed routing
============================

Every stage to detailed routing repeated run signoff13 (runs/signoff13.rst,
sections 1 and 2) figure for figure: 127,577 synthesized cells,
22,555.7 um2 with macros, placement at -15.4 and -81.4 ps, CTS at +5.4 and
+11.0 ps with 2,421 hold cells, global routing at -97.1 ps (TNS
-1,216.2 ps) and +8.0 ps after 311 hold cells, and no overflow.

Detailed routing at 12 threads took 1 h 29.3 min, against 1 h 15.5 min in
signoff13, with the same violation counts after each iteration (43,230,
6,431, 4,598, 183, 10 and 0). Its first two iterations (29.3 and
27.5 minutes, against 26.0 and 24.7) ran beside sign-off runs of the
bench's mutants at the lowest priority. The router peaked at 30.9 GB in its own log.

2 ECO stage
===========

The ECO stage ran from 22:58 to 23:58. Its clock step found the pin that
signoff13's had found, ``u_ctrl.cov_apb_rd_en_reg/CLK`` at 69.1 ps of
slew at TT, moved no pin, and put in two BUFx2 cells for hold at FF, each
at its pin::

    repaired u_capture.apb_rd_valid_reg/SI    hold 6.84 -> 21.27 ps  setup 305.82 -> 269.02 ps (estimates)  1 cells  target 7.0
    repaired u_cov.u_lane1.rows_im[4]_reg/D   hold 6.68 -> 16.25 ps  setup 611.52 -> 586.56 ps (estimates)  1 cells  target 7.0

Its four leaf nets were routed again in one round of 35.1 minutes, which
ended clean with no pin short of access (runs signoff8 to signoff12 needed
a second round after DRT-1231). The repair step read, on its own
extraction of the routed wires::

    routed   setup   -62.1 ps  TNS    -458.0 ps  hold     7.1 ps  TNS       0.0 ps
    eco      setup     2.3 ps  TNS       0.0 ps  hold     7.1 ps  TNS       0.0 ps
    4 cells swapped for setup, 0 for slew and 0 clock buffers for hold, between LVT and SLVT; 133280 nets keep their wires

The five worst routed endpoints (-62.1 to -33.5 ps) all start at
``u_pair.pair_b_data[19]_reg``, the path through the 127 ps hold cell that
the global-route stage put in (runs/signoff13.rst, section 1, and review
row I40). Four threshold swaps took them to +2.3 ps, as trial vtswap1 had
shown on global-route parasitics.

3 Pin stage
===========

The pin stage began at 00:01. It found ``u_ctrl.cov_apb_rd_en_reg/CLK``
at 69.1 ps of slew at TT and put in ``clk_ctrl_leaf63_split_pin25892``
(BUFx4, SLVT) at (132.624, 157.680) um, 0.7 um from where it was inserted,
with an estimate of 11.3 ps at the pin. Its routing of the two changed nets
then went wrong::

    Completing 20% with 0 violations.
    Completing 30% with 1427351 violations.
    Completing 80% with 3173054 violations.

with markers of a few nm on M2 and M3 along the scan-enable nets
(``net22422``, ``net22487``, ``net22682`` and others), and the router's
memory at 36.7 GB and rising. The session was stopped at 00:29, and make
ended with an error. The stage had extracted the routed wires and written
its database from the same session. In that database ``net22422`` had
121 wire segments and 640 um of wire against 581 and 1,222 um in
5_3_eco.odb, and the other two nets alike, so the extraction had rewritten
long nets' wires in memory. The flow's other extracting sessions
(eco_clock_select.tcl and eco.tcl) write no database.

Commit 8ce0912 splits the stage: ``PIN_STEP=select`` extracts and lists
the pins over the target, and ``PIN_STEP=apply`` opens 5_3_eco.odb again
and puts in the buffers. The clone was moved to 8ce0912 and ``make
signoff`` started again at 00:30. Make kept every stage before the pin
stage by its content stamps. The new database's scan-enable wires equal
5_3_eco.odb's (581, 464 and 572 segments), and the stage chose the same
pin and the same buffer place.

The two nets were routed in one round of 33.8 minutes (12, 5, 4 and 0
violations, 30.7 GB peak in the router's log), and finish and GDS
followed by 01:19.

4 Sign-off run
==============

``signoff run signoff/dpd.toml``, as make calls it (signoff 1.6d), ran
from 01:19 to 01:58 with the own checks beside it, and ended::

    FAIL  slack        40 of 42 items passed, 1114 s
            fail hold/shift/TT: -0.001616 ns (at least 0), scan_en to u_act_b.lane[1].u_lane.w_re_carry[11]_reg/SE; 2 of 51175 endpoints miss, by 0.003213 ns in all
            fail hold/shift/FF: -0.003157 ns (at least 0), scan_en to u_act_b.lane[1].u_lane.w_re_carry[11]_reg/SE; 2 of 51175 endpoints miss, by 0.006293 ns in all
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 5008, recorded as 4982 (within 0.02)
    SIGNOFF FAIL dpd (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The shift-mode hold path runs from the scan_en port through its port
buffer ``input510`` (BUFx8, 68 loads) to the SE pin, 205.7 ps after the
edge at FF. Its input delay follows the COV register that the SDC takes as
reference (174.0 ps), while the capture register's clock comes through
ACT_B's tree and two delay-chain buffers at 197.7 ps, so the SE pin needs
208.9 ps. The ECO stage reads hold at FF in func mode with scan_en free,
where this path has the func budget, so it saw nothing to mend (its worst
hold was +7.1 ps). In run signoff12 the worst shift hold was +7.0 ps, at
``u_act_b.lane[1].u_lane.v_im[16]_reg/SE``. The record check failed on
the excepted endpoints alone: the mend adds the stop synchronizer to the
exceptions, 26 endpoints more.

Every other check passed, the lock check (3 of 3) against the locked
limits beside the clone included. The main figures of its report:

==========================================  ==================  ==================
Figure                                      signoff14           signoff12
==========================================  ==================  ==================
Setup, func, SS                             +2.348 ps           +2.084 ps
Hold, func, SS, TT and FF                   +26.7, +16.9,       +28.4, +16.7,
                                            +7.1 ps             +7.1 ps
Setup and hold, shift, SS                   +128.9, +1.7 ps     +145.3 ps, not read
Hold, shift, TT and FF                      -1.6, -3.2 ps       not read, +7.0 ps
Synthesized cells                           127,567             127,974
Placed cells                                132,365             133,913
Cell area                                   17,278.6 um2        17,364.7 um2
Utilization, final                          57.30%              57.50%
Wire                                        665,633 um          662,454 um
Power, workload at the func clocks, TT      103.9 mW            104.1 mW
IR drop, VDD                                1.08%               1.08%
Clock-pin slew, TT (limit 60 ps)            41.5 ps             36.6 ps
Port skew, largest of all clocks and modes  32.0 ps             13.1 ps
Control mutants                             85% (17 of 20)      70%
Lines, branches                             99.73%, 99.54%      99.7%, 99.5%
Bench simulation                            40.0 s              not read
==========================================  ==================  ==================

The gatesim check passed 24 of 24 runs with the new checks of
branch_gating, rtl 7 of 7, drc 3 of 3 (0 judged markers, 60,999 in
the 17 rules that stock blocks break too), lvs 7 of 7, crossings 8 of 8
with the stop toggle, clocks 22 of 22 and the mutant check left the
three control survivors that the Lauenburg-DPD Verification Plan
(section 5) explains. The bench's simulation took 40.0 s of the 40 s that
sign-off allows the runs together.

5 Own checks
============

The seven own checks passed (``own checks: 7 passed, 0 failed``): SLVT
4.49% of cells, 55.68% starting and 57.30% final utilization, 94.55% of
the clk_core flip-flops gated, the clock table, the scan shift through all
ten chains, and the four-state reset check on the RTL and the final
netlist (531 samples, 0 errors each). The clock table read::

    ACT_A    u_cg_act_a         131.44, 78.57         82.8    282.0    297.2    15.3   2073      0   12.5%
    ACT_B    u_cg_act_b         128.20, 79.38         82.5    282.7    304.7    22.0   2073      0   12.5%
    COV      u_cg_cov           121.99, 79.11         82.8    281.0    327.8    46.8   9140      4   55.3%
    SOLVE    u_cg_solve         134.68, 79.11         83.0    280.9    298.4    17.5   1932      4   11.7%
    CAP      u_cg_cap           118.26, 78.84         82.9    284.5    300.5    16.0    410      4    2.5%
    CTRL     -                  -                        -    281.8    308.6    26.8    900      0    5.4%
    clk_orx  -                  -                        -    212.7    259.6    47.0    160      2       -

The table reads the ECO stage's extraction (eco/eco.spef), which does not
hold the pin stage's two nets, so the CTRL sink behind the new buffer is
timed without their parasitics. Sign-off's clocks check extracts the
final database itself and passed.

The final database by clock region (``scripts/layout_regions.py`` on this
run's 6_final.odb):

.. figure:: layout_signoff14.png
   :width: 100%

   Run signoff14, final database, by clock region.

6 Open
======

* Hold in shift mode at TT and FF on two SE pins fed by scan_en's port
  buffer (-3.2 ps at FF). The ECO stage's hold repair reads func mode
  only. The planned fix is an ECO step that reads hold at FF with the
  shift constraints too and puts a delay cell at each such pin, on the
  routed database, followed by ``make signoff`` again.
* The record check failed on the excepted endpoints, which the mend moved
  (4,982 to 5,008). ``signoff run signoff/dpd.toml --only exceptions --record --out build/signoff/record14`` on this build, started at 01:59, had not ended by 02:21 and was stopped with the session, so runs/signoff.csv was not renewed.
* The bench takes 40.0 s of the 40 s that sign-off allows its runs
  together.
* Review rows I38 (the clock estimate before routing) and I40 (hold
  repair at global routing that may break setup), and the placed cells
  against 50,000 (signoff/pending), stay open.
