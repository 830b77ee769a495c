.. ---------------------------------------------------------------------------
.. own_checks.rst  First runs of the project's own checks
.. ---------------------------------------------------------------------------

=============================================
Run checks1: the project's own target checks
=============================================

1 Checks
========

The targets of the Lauenburg-DPD Block Specification that the sign-off
command does not measure are checked by the project's own scripts. Each
script takes its input and its report file from environment variables, prints
its figures and exits non-zero when a target is missed or when an input can't
be read or parsed. The scripts are listed in the following table. The Tcl
scripts run as ``openroad -no_init -exit SCRIPT`` from the project root.

==============================  =============================================  ========================================
Script                          Inputs (defaults)                              Target
==============================  =============================================  ========================================
scripts/check_vt_share.tcl      VT_INPUT (6_final.odb), a .v or .odb,          SLVT cells <= 32% of cells
                                VT_REPORT, VT_LIMIT
scripts/check_utilization.tcl   UTIL_FLOORPLAN_ODB (2_1_floorplan.odb),        starting utilization 56% +- 1 point
                                UTIL_ODB (6_final.odb), UTIL_NETLIST
                                (1_synth.v), UTIL_SIZE_REPORT
                                (floorplan_size.txt), UTIL_REPORT
scripts/check_gated_share.tcl   GATED_INPUT (6_final.odb), a .v or .odb,       clk_core flip-flops behind a gate >= 85%
                                GATED_REPORT, GATED_LIMIT
scripts/clock_table.tcl         CLOCK_ODB (6_final.odb), SPEF_FILE,            insertion <= 350 ps and skew <= 80 ps
                                CLOCK_REPORT, CLOCK_INSERTION_LIMIT,           for clk_core and clk_orx, gated share
                                CLOCK_SKEW_LIMIT, CLOCK_GATED_LIMIT            >= 85%
scripts/check_reset_x.py        XCHECK_BENCH (tb/dpd_xcheck_tb.v),             no unknown control output after reset
                                XCHECK_NETLIST (none, RTL), XCHECK_WORK,
                                XCHECK_REPORT, XCHECK_TIMEOUT
==============================  =============================================  ========================================

Database defaults are in the build directory, and report files default to
its reports directory.

The SLVT share counts standard cells with logic, tie cells included. Macros,
taps, end caps, fill and decaps are listed apart and left out of the share.
Utilization is standard cells, taps and macros over the core area, with fill
and decaps left out. Only the floorplan database is judged, and the given
database is reported. The outline at 56% is derived again from the netlist
by the floorplan stage's rule (flops at scan size, macros and a tap estimate)
and compared with the floorplan, which is reported but not failed because
the outline no longer follows the netlist after RTL freeze.

The gated share traces each regional gate's GCLK net and the clk_core port
net through BUF, INV, CKINV and HB cells to CLK pins. A clock gate ends the
trace from the port, a macro clock pin is counted apart, and any other load
on a clock net fails the check. The clock table uses the same trace, then
reads the SS Liberty of the flow settings, the func constraints with the tree
taken as built, propagated clocks and the 5% late derate, and takes the late arrival
of each sink's active edge less the source edge time. A database on which
no region has a buffer between root and sinks is refused with the message
``no clock tree``.

The X check simulates ``dpd`` in Icarus Verilog with four-state values. All
resets are applied from time 0 at their minimum lengths (rst_orx_n 20 ns,
rst_core_n and presetn 40 ns), then each reset alone while the other domains
run. Data inputs, the APB address, direction and write data, orx_branch and
scan_in stay X while they are not used. tx_out_a_valid, tx_out_b_valid,
apb_pready, apb_pslverr, irq and scan_out are sampled on every falling edge
of their clock from the first release to the end, and apb_prdata whenever
apb_pready is high. The tx_out data buses are not checked, because they are
don't-care while their valids are low. Two reads of ID must return
0x44500108 with pslverr low.

2 Results
=========

The figures on the databases of the build directory (the flow of the working
tree on commit 46d6cc9) are given in the following table. Runtimes are at 4
threads.

=======================  ==============================  =========================================  ========  =======
Script                   Input                           Figures                                    Result    Time
=======================  ==============================  =========================================  ========  =======
check_vt_share           1_synth.v                       12,874 SLVT of 132,829 cells, 9.69%        pass      13 s
check_vt_share           3_place.odb                     5,729 SLVT of 129,616 cells, 4.42%,        pass      6 s
                                                         6,612 taps apart
check_utilization        2_1_floorplan.odb, 3_place.odb  starting 55.44%, placed 55.11%,            pass      16 s
                                                         outline 268.974 x 181.440 um from
                                                         1_synth.v, equal to the floorplan
check_gated_share        3_place.odb                     15,548 of 16,445 flip-flops, 94.55%        pass      3 s
check_gated_share        1_synth.v                       15,548 of 16,445 flip-flops, 94.55%        pass      8 s
clock_table              3_place.odb                     no clock tree                              FAIL      11 s
check_reset_x            RTL                             531 samples, 0 errors                      pass      3 s
check_reset_x            1_synth.v, gate level           531 samples, 0 errors                      pass      38 s
=======================  ==============================  =========================================  ========  =======

The regions of 3_place.odb hold the flip-flops listed in the following table.

=======  ==========  ===========  ===========
Region   Gate        Flip-flops   Macro pins
=======  ==========  ===========  ===========
ACT_A    u_cg_act_a  2,073        0
ACT_B    u_cg_act_b  2,073        0
COV      u_cg_cov    9,060        4
SOLVE    u_cg_solve  1,932        4
CAP      u_cg_cap    410          4
CTRL     none        897          0
clk_orx  none        156          2
=======  ==========  ===========  ===========

pclk clocks 90 flip-flops, and the 16,691 flip-flops of the design are all
reached from one of the three clock ports.

No clock tree has been built by the flow yet, so the clock table has not
been judged on a flow database. It was run on a trial tree that
clock_tree_synthesis built from 3_place.odb outside the flow, with BUFx4 and
BUFx8 LVT buffers, sink clustering and level balancing, and with parasitics
estimated from placement. The trial tree misses both clk_core limits, as the
following lines of its table show. These figures describe the trial tree
only, not the block.

::

    Region   Gate               Location              Gate Earliest   Latest    Skew  Flops Macros   Share
    COV      u_cg_cov           115.83, 92.34        188.1    527.0    608.1    81.1   9060      4   55.1%
    CTRL     -                  -                        -    591.6    678.5    86.9    897      0    5.5%
    clk_orx  -                  -                        -    208.2    267.8    59.7    156      2       -
    FAIL  clk_core max insertion  678.5 ps (limit 350 ps)
    FAIL  clk_core skew over all sinks  151.5 ps (limit 80 ps), 16457 sinks
    pass  clk_orx  max insertion  267.8 ps (limit 350 ps)
    pass  clk_orx  skew over all sinks   59.7 ps (limit 80 ps), 158 sinks
    pass  clk_core gated share 94.55% (15548 of 16445 flip-flops, least 85%)

The table took 135 s, of which about 97 s is the reading of the func
constraints with the tree taken as built. With the limits raised to 700 ps
and 160 ps by CLOCK_INSERTION_LIMIT and CLOCK_SKEW_LIMIT the same tree
passes and the script exits 0, which shows the passing path. The trace of
check_gated_share on the trial tree gives the same 94.55% through 3,884 tree
buffers and dummy loads.

3 Failing inputs
================

Every script was run once on a bad input, made as a copy outside the
repository and the build directory. The bad inputs and the lines seen are
listed in the following table. Every one of these runs exited with status 1.

=================  =============================================  ==================================================
Script             Bad input                                      Lines seen
=================  =============================================  ==================================================
check_vt_share     1_synth.v with XNOR2x2, XOR2x2 and AO21x1      ``SLVT share 39.59 %  limit 32.0 %  FAIL``
                   turned from _L to _SL (52,592 SLVT)
check_vt_share     missing file                                   ``FAIL  cannot read .../missing.odb``
check_vt_share     1_synth.v with one master renamed to an        ``[ERROR ORD-2013] instance _125784_ LEF master
                   unknown flavour                                INVx1_ASAP7_75t_Q not found.``
check_utilization  2_1_floorplan.odb with the core 10% narrower   ``FAIL  starting utilization 61.60 % (target 56 %
                   (242.076 x 181.440 um)                         +- 1.0)``
check_utilization  floorplan_size.txt without a core line         ``FAIL  no core line in .../size_bad.txt``
check_utilization  default UTIL_ODB, 6_final.odb not built        ``FAIL  cannot read build/dpd/6_final.odb``
check_gated_share  3_place.odb with the 9,064 loads of clk_cov    ``gated share 39.45 %  least 85.0 %  FAIL``
                   moved to clk_core
clock_table        3_place.odb                                    ``FAIL  no clock tree in build/dpd/3_place.odb:
                                                                  clk_core, the gate outputs and clk_orx drive
                                                                  their sinks directly``
clock_table        trial tree at the specification's limits       ``FAIL  clk_core max insertion  678.5 ps (limit
                                                                  350 ps)``
check_reset_x      bench with rst_core_n never asserted           ``XCHECK ERROR 40848 ps: tx_out_a_valid is x``,
                                                                  ``XCHECK 947 samples, 1821 errors``
check_reset_x      gate level, presetn never asserted             ``XCHECK ERROR 48333 ps: apb_pready is x``,
                                                                  ``XCHECK 947 samples, 158 errors``
check_reset_x      gate level, apb_psel left X from time 0        ``XCHECK ERROR 68333 ps: apb_pready is x``,
                                                                  ``XCHECK 739 samples, 86 errors``
=================  =============================================  ==================================================

4 X check at RTL and at gate level
==================================

Two of the bad benches pass at RTL. With presetn never asserted, or with
apb_psel X from time 0, the RTL run reports 531 samples and 0 errors. An
``if`` on an unknown condition takes its else branch in Verilog, and a
``case`` on an unknown state takes its default, so the APB slave's state
becomes known without a reset. The synthesized netlist propagates the X
through its gates, and both benches fail there.

The gate-level mode is selected with XCHECK_NETLIST. The kit ships Verilog
views of the R flavour only, so a copy of the netlist in the work directory
has its L and SL masters renamed to R, whose functions are the same. The
kit's cell files are read from FLOW_HOME and not copied. Icarus reports
``sorry: ifnone with an edge-sensitive path`` for several sequential cells
and ignores those specify paths, which does not change the function. Both
modes should run in sign-off, because the RTL mode alone cannot find a
missing presetn.

5 Clock slew
============

No file of constraints sets ``set_max_transition -clock_path``, so no
clock slew check was written. Clock slew is left to the sign-off slew check.

6 Unchecked
===========

The following targets could not be judged in this run:

- clk_core and clk_orx insertion and skew, since the flow has no clock tree
  yet. The table must be made on the routed database with a SPEF, where the
  specification judges them.
- The SLVT share on the final netlist and the utilization of the final
  database, which do not exist yet. The figures above are from synthesis and
  placement.
