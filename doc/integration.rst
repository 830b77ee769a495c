.. ---------------------------------------------------------------------------
.. integration.rst  Lauenburg-DPD notes for chip integration
.. ---------------------------------------------------------------------------

=================================
Lauenburg-DPD Integration Notes
=================================

1 Design
========

Lauenburg-DPD is delivered as one hard block in ASAP7, level ``dpd`` with top
module ``dpd``, clocked at 1.125 GHz. It contains about 130,000 placed cells
and 10 SRAM macros on a core of 268.974 um by 181.440 um (die 273.294 um by
185.760 um), which was derived from the synthesized area at 56% utilization
and is fixed at RTL freeze. One instance serves one cross-polarized antenna pair, and the chip
carries four. Its function is given in the Lauenburg-DPD Block Specification
and its ports and registers in the Lauenburg-DPD Interface Specification.

2 Hand-off views
================

The Makefile builds every view from a clean checkout, under ``build/dpd/``.
The views are listed in the following table.

===============  ====================================================
View             Content
===============  ====================================================
GDS              layout of the block with its macros
LEF              abstract: outline, pins, obstructions, supply pins
                 on M9
Liberty          port timing, one file for each corner (SS, TT, FF)
Netlist          final Verilog netlist with the scan chains stitched
SPEF             parasitics extracted from the routed layout
SDC              constraints, one file for each mode (func, shift)
Clock table      gate location, insertion and skew of each clock
                 region (Block Specification, section 5.5)
===============  ====================================================

The SRAM macros have typical-only timing views, so every Liberty figure that
rests on them is an estimate.

The flow builds the GDS, the final netlist and database, and the SDC today.
The LEF abstract, the Liberty views and the SPEF are not written by the flow
yet.

3 Clocks and resets
===================

The block takes three clocks, listed in the following table. The clocks are
asynchronous to each other, and every crossing is synchronized inside the
block.

==========  ===========  ====================================  =============
Clock       Period       Source                                Pin
==========  ===========  ====================================  =============
clk_core    0.88888 ns   chip PLL divider                      north, centre
clk_orx     4.069 ns     ORx converter                         south, west
pclk        10 ns        APB fabric                            south
==========  ===========  ====================================  =============

The insertion delay of clk_core inside the block is at most 350 ps, which the
chip clock tree must balance against the other sinks of the same clock. The
clock table gives the measured figure.

The resets are asynchronous and active low, and they can be asserted and
released in any order. The minimum lengths are given in the following table.

===========  ========  ============================================
Reset        Minimum   Clocks that clear logic behind it
===========  ========  ============================================
rst_core_n   40 ns     clk_core, clk_orx, pclk
rst_orx_n    20 ns     clk_orx, clk_core
presetn      40 ns     pclk, clk_core
===========  ========  ============================================

Each reset asserts at once and is released through a synchronizer in every
clock named. The logic behind has synchronous resets, so a domain whose clock
is stopped during a reset is reset on its first two edges after the clock
restarts. frame_trig is asynchronous and must stay high and low for at least
3 clk_core cycles each. The effect of each reset alone is given in the Block
Specification, section 3.

4 Port timing
=============

The port budgets are listed in the following table. They count from the mean
clock arrival at the block's port registers, which lie within 30 ps of it.
Every port is modelled with a BUFx2_ASAP7_75t_L driver and a 4 fF load.

========================================================  ========  =================================
Ports                                                     Clock     Budget
========================================================  ========  =================================
tx_in_a_*, tx_in_b_*                                      clk_core  input delay 400 ps
tx_out_a_*, tx_out_b_*                                    clk_core  output delay 445 ps
orx_data, orx_valid, orx_branch                           clk_orx   input delay 1.6 ns
apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata  pclk      input delay 5 ns
apb_prdata, apb_pready, apb_pslverr, irq                  pclk      output delay 5 ns
rst_core_n, rst_orx_n, presetn, frame_trig                none      asynchronous, synchronized inside
scan_en, scan_in                                          shift     input, shift mode only
scan_out                                                  shift     output, shift mode only
========================================================  ========  =================================

5 Pins and power
================

The pins are placed by edge as listed in the following table. Pins on the
west and east edges are on M4, and pins on the north and south edges on M5.

=====  ==========================================================  ===============
Edge   Ports                                                       Position
=====  ==========================================================  ===============
West   tx_in_a_*, tx_in_b_*                                        y = 36 to 70 um
East   tx_out_a_*, tx_out_b_*                                      y = 4 to 44 um
North  clk_core                                                    centre
South  clk_orx, orx_*                                              west part
South  pclk, apb_*, irq, resets, frame_trig, scan ports            rest
=====  ==========================================================  ===============

The supply pins (VDD, VSS) are on M9. Signal routing inside the block uses M1
to M7, and M8 and M9 carry its power grid. The block's static IR drop is at
most 2% of the supply on each rail, measured from its M9 pins at the power of
the workload run. This is the block's share only. The chip grid adds its own
drop, which must be budgeted at chip level.

6 Scan
======

The block has ten scan chains, and no chain mixes clocks. Chains 0 to 7
(scan_in[7:0] to scan_out[7:0]) are on clk_core, chain 8 on clk_orx and
chain 9 on pclk. The library scan flip-flop has only an inverting output, so a
chain of odd length returns its input inverted. The clk_core chains hold
2,054 to 2,057 flip-flops, chain 8 holds 152 and chain 9 holds 86. The order
of each chain is written by the flow to ``build/dpd/reports/scan_chains.txt``.

In the ``shift`` mode every clock runs at 10 ns, scan_mode is held at 1 and
scan_en is free with an input delay, so the scan enable fan-out inside the
block is timed. scan_mode = 1 also makes every reset synchronizer follow its reset pin. In
functional use scan_mode and scan_en must be held at 0.

7 Four instances
================

Each of the four instances has its own TX, ORx and APB ports, interrupt and
scan ports. The clock, reset and frame trigger sources can be shared between
instances, while each clk_orx comes from the converter of its own antenna
pair. Every instance needs the core area of section 1 with the outline given
in its LEF.

8 APB and interrupts
====================

An APB access passes to the clk_core registers through a toggle handshake
and completes with apb_pready after about 6 to 10 pclk cycles, so the APB
fabric must allow wait states. An access that is refused completes with
apb_pslverr = 1 and read data 0. The refusal rules are given in the Interface
Specification, section 2.

irq is a level in the pclk domain. It is high while DONE or ABORT is pending
with its enable set in the IRQ register, and it falls once software has
written 1 to the pending bit. It follows an event in the core after a
two-flop synchronizer.

9 Sign-off status
=================

The block is not signed off yet. The README gives the sign-off status of the
hand-off views and the figures of the latest run.
