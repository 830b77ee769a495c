.. ---------------------------------------------------------------------------
.. signoff13.rst  make signoff of the PHASE and ORx stop mend
.. ---------------------------------------------------------------------------

===================================================================
Run signoff13: the layout of the PHASE and ORx stop mend
===================================================================

Run signoff13 is ``make gds`` in a fresh clone of commit fe14f2a (the mend
of PHASE and of the ORx stop, runs/tests13.rst), with an empty HOME and a
plain build/ folder, at NUM_CORES=4 and ROUTE_CORES=12, started at 17:35.
The plan was to stop make once its ECO stage had ended, move the clone to
the head of main and go on with ``make signoff``. The machine was shut down
at about 20:10, during the ECO stage's clock routing, so the run has no
verdict and its databases are lost. Run signoff14 (signoff14.rst) is the
whole flow again, in a fresh clone of the head of main.

1 Stages to global routing
==========================

The stage figures are listed against run signoff12 (the area flow on the
RTL before the mend) in the following table.

=======================================  ===============  ==============
Figure                                   signoff13        signoff12
=======================================  ===============  ==============
Synthesized cells, without macros        127,577          127,974
Chip area with macros                    22,555.7 um2     22,548.8 um2
Starting utilization                     55.68%           not read
Placement WNS and TNS, ideal clocks      -15.4, -81.4 ps  -97.9, -2,990.7 ps
CTS setup and hold after repair          +5.4, +11.0 ps   +5.2, +11.6 ps
Hold cells at CTS                        2,421            2,513
Setup repair at global routing           +15.0 ps         +7.8 ps
                                         (1,186 resized,  (917 resized,
                                         966 to SLVT,     803 to SLVT)
                                         226 buffers)
Global routing after repair              -97.1, +8.0 ps   +2.0, +11.9 ps
Hold cells at global routing             311              394
Global-route wire                        883,663 um       880,403 um
Overflow, M2 to M7                       0                0
=======================================  ===============  ==============

The mend adds four flip-flops in ``u_ctrl`` and ``u_orx_capture`` and a
few gates, and synthesis gave 397 fewer cells than before, within ABC's
spread. Global routing ended at -97.1 ps of setup (TNS -1,216.2 ps) after
its setup repair had reached +15.0 ps. The worst path::

    u_pair.pair_b_data[19]_reg/QN (SDFHx1)     92.0 ps  405.6
    hold25698/Y (HB4xp67)                     127.2 ps  532.8
    place22154/Y (BUFx6f, fanout 29)           46.3 ps  579.1
    ... 13 gates ...
    u_basis_live.u_poly_b.s1_sum[13]_reg/D              1243.8
    slack                                               -97.1 ps

A hold cell of 127 ps, put in by the hold repair that follows the setup
repair, stands ahead of a 29-load buffer on a path with under 30 ps of
setup slack. The stage runs ``repair_timing -hold`` with
``-allow_setup_violations`` (flow/scripts/global_route.tcl), and with
scan_en free, so a hold miss on a scan input (the flop's QN also feeds the
next flop's SI) can be mended on the shared net.

Two trials on copies of this run's databases, beside its detailed
routing, decided what to do:

- Trial grthold1: the global-route stage of this run on its 4_cts.odb
  (NUM_CORES=3) without ``-allow_setup_violations``. Hold repair put in 29
  cells instead of 311, and the stage ended at +9.6 ps of setup and
  +8.0 ps of hold, against -97.1 and +8.0 ps.
- Trial vtswap1: the ECO stage's setup repair alone
  (``repair_timing -setup -sequence vt_swap``, margin 2 ps) on this run's
  5_1_grt.odb with global-route parasitics. Eight threshold swaps took
  setup from -97.1 to +3.2 ps, with hold at +8.0 ps.

So the ECO stage's threshold swaps, which run on every routed database of
the flow, can mend the miss, and the run went on. The change of trial
grthold1 is not in the flow: it would move every stage from global routing
on, and the sign-off of the mend was to rest on the flow as it stands. It is listed
in section 4.

2 Detailed routing
==================

Detailed routing at 12 threads took 1 h 15.5 min (5.5 minutes of pin
access) and ended with no violation. The violation counts after each
iteration are listed in the following table.

=========  ==========  ==========  =============  ==========
Iteration  signoff13   Minutes     signoff12      Minutes
=========  ==========  ==========  =============  ==========
0          43,230      26.0        42,411         31.4
1          6,431       24.7        6,247          32.5
2          4,598       16.0        4,664          22.1
3          183         7.5         118            10.6
4          10          1.1         0              1.0
5          0           0.1         -              -
=========  ==========  ==========  =============  ==========

The router peaked at 30.8 GB in its own log, as in signoff12.

3 ECO stage, cut off
====================

The ECO stage began at 19:47. Its clock step found one register clock pin
over its 55 ps target at TT, ``u_ctrl.cov_apb_rd_en_reg/CLK`` at 69.1 ps
(sign-off's limit is 60 ps), on ``clk_ctrl_leaf63_split`` 85 um from its
leaf buffer. No CTRL leaf lay within 20 um, so the step moved no pin. It
put in two BUFx2 cells for hold, and the clock routing round had run for
about 20 minutes when the machine was shut down.

The register's slacks leave room for a later clock at that pin: setup
+385 ps from it, and +55 ps of hold and +71 ps of setup into it. Commit
cf8a4ec adds the pin stage after the ECO stage, which puts a BUFx4 of the
tree's flavour at each register clock pin over 55 ps at TT, fed from the
pin's own leaf net. On this run's routed database (its TT extraction, the
new nets on global-route estimates) the pin read 69.1 ps before the buffer
and 11.3 ps after it, with the clock arriving 22.2 ps before the mean of
its region at TT.

4 Open
======

The hold repair at global routing, which may break setup, is left in the
flow (Lauenburg-DPD Design Review, row I40). Trial vtswap1 suggests that
the ECO stage's threshold swaps take up the -97.1 ps. In run signoff14,
which repeated these stages, four swaps took the routed -62.1 ps to
+2.3 ps.
