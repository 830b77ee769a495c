.. ---------------------------------------------------------------------------
.. scan_shift.rst  Scan shift simulation through the ten chains
.. ---------------------------------------------------------------------------

=================================================
Run scan1: scan shift simulation of the chains
=================================================

This run shifted a pattern through every scan chain of the stitched database
build/dpd/3_scan.odb and, with the clock tree in place, through that of
build/dpd/4_1_tree.odb. Both were built by the flow of commit 8fc911c. The
command was the following, once for each database, each with its own work
folder.

::

    NUM_CORES=2 scripts/scan_shift.py --odb build/dpd/3_scan.odb

1 Method
========

The script writes a netlist from the database with OpenROAD, compiles it in
Icarus Verilog 13.0 with the kit's cell models, the macro models in sim/ and
tb/scan_shift_tb.v, and runs it. The testbench holds scan_mode, scan_en and
the three resets at 1, clocks clk_core, clk_orx and pclk in phase at 10 ns,
and drives every scan_in from its own PRBS31 for 2,313 cycles (the longest
chain and 256 more). Each scan_out must repeat its input after exactly the
chain's flip-flop count in scan_chains.txt, inverted for an odd count. The
testbench also searches for the delay and polarity at which each output
repeats its input, so a wrong length is reported as a number. Flip-flops
start at X, and an X at a scan_out after the chain has filled fails.

The kit has Verilog views of the R flavour only. The script copies them
outside the repository under the L and SL suffixes, and gives every
flip-flop output 1 ns of delay in the copy. Without it, a test of two
flip-flops with six zero-delay BUFx2 on the second one's clock showed the
first stage's new value captured by the second on the same edge. The kit's
ICGx1 model is used in its L copy, and the clock gate model in sim/ is not
needed. The 6,612 tap cells are compiled as empty modules.

Verilator 5.046 compiles the kit's UDP tables. Without the output delay it
failed the same way on two flip-flops, one behind a clock gate, and with the
delay it gave the right result. It was not tried on the full netlist,
because Icarus finishes in about 17 minutes.

2 Results
=========

Both databases passed on every chain. The results, identical for
3_scan.odb and 4_1_tree.odb, are given in the following table.

=====  ========  ========  ========  ========  ======  ==========  =======  ======
Chain  Clock     Expected  Measured  Parity    Checks  Mismatches  Unknown  Result
=====  ========  ========  ========  ========  ======  ==========  =======  ======
0      clk_core  2,054     2,054     true      260     0           0        PASS
1      clk_core  2,055     2,055     inverted  259     0           0        PASS
2      clk_core  2,054     2,054     true      260     0           0        PASS
3      clk_core  2,057     2,057     inverted  257     0           0        PASS
4      clk_core  2,055     2,055     inverted  259     0           0        PASS
5      clk_core  2,055     2,055     inverted  259     0           0        PASS
6      clk_core  2,054     2,054     true      260     0           0        PASS
7      clk_core  2,055     2,055     inverted  259     0           0        PASS
8      clk_orx   152       152       true      2,162   0           0        PASS
9      pclk      86        86        true      2,228   0           0        PASS
=====  ========  ========  ========  ========  ======  ==========  =======  ======

The 16,677 scan flip-flops of each netlist are exactly the members listed in
scan_chains.txt, each in one chain. Fifty of them carry synthesis names
(such as _241905_) and are chained like the rest. The clock tree netlist
has 140,132 instances against 136,248, with BUFx8, BUFx12f and CKINVDC
cells between the clock ports and the flip-flops, and gave the same table.

The runtimes are listed in the following table.

============  ========  ========  ===========  =======
Database      OpenROAD  Icarus    Simulation   Total
============  ========  ========  ===========  =======
3_scan.odb    8 s       24 s      1,024 s      1,058 s
4_1_tree.odb  12 s      27 s      1,001 s      1,042 s
============  ========  ========  ===========  =======

3 Failing run on a broken copy
==============================

To see the check fail, the SI connections of two flip-flops of chain 4
(u_cov.magnitude_im[6]_reg and u_cov.mem_addr[31]_reg, members 1,001 and
1,011) were swapped with sed in a copy of the 3_scan.odb netlist. The ten
flip-flops between them then form a closed ring, and the chain is ten
stages short. The run failed on chain 4 alone, as the following lines of its
output show.

::

    chain  clock      expected  measured  parity               checks  mismatches  unknown  result
        3  clk_core       2057      2057  inverted / inverted     257           0        0  PASS
        4  clk_core       2055      2045  inverted / inverted     259          87        0  FAIL
        5  clk_core       2055      2055  inverted / inverted     259           0        0  PASS
    scan shift: FAIL in 1103 s

A missing database also fails. The run on build/dpd/4_cts.odb stopped with
"FAIL  cannot read build/dpd/4_cts.odb" because the clock tree stage had
ended in an error after writing it, and the database was removed.

4 Not checked
=============

The simulation has zero delay apart from the 1 ns flip-flop outputs, so it
checks connectivity, order and parity and not shift timing, which the
shift-mode timing run covers. The databases 4_cts.odb and 6_final.odb did
not exist at the time of the run, so the repaired and routed netlists are
not yet simulated. The chain table of the block specification (section 8)
gives about 1,100 flip-flops for each clk_core chain, while the stitched
chains hold 2,054 to 2,057.
