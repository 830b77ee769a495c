.. ---------------------------------------------------------------------------
.. place2.rst  Placement with the ABC delay target
.. ---------------------------------------------------------------------------

===============================================
Run place2: placement with the ABC delay target
===============================================

This run used the RTL of commit 2cbf980 (the pipelined covariance, solver
and actuator paths) and the flow of commit 9678af1, in which ABC maps with
the clock period as its delay target, at 8 threads. ABC's own estimate of
the longest path fell from 1,139 ps to 730 ps, and because shorter paths are
no longer relaxed past the period, the netlist also became smaller.

The figures of the two placement runs are compared in the following table.

=====================  ==============  ==============
Figure                 place1          place2
=====================  ==============  ==============
Synthesized cells      157,089         132,839
Flip-flops             15,899          16,691
SLVT share (synth)     12.1%           9.7%
Core (um)              276.6 x 185.8   269.0 x 181.4
Utilization            55.7%           55.4%
Placed cells           not counted     129,616
clk_core WNS (ps)      -299.3          -25.0
clk_core TNS (ps)      -158,551        -33.1
Failing endpoints      1,614           2
Worst hold (ps)        not read        +19.3
=====================  ==============  ==============

The two remaining endpoints are bits 15 and 14 of the COUNT register's
loaded-update counter in u_ctrl, whose increment is selected by the
sequencer state (-25.0 and -8.1 ps). The next paths are the lane multiplier
operand selects of u_cov at +0.4 to +4 ps. Both lie within the trial
netlist's aim of -44 ps (5% of the period) and are left for the timing
repair after the clock tree.

The constrained-endpoint check of the place stage passed with its one stated
exception: the SI pins of the 16,677 swapped scan flip-flops are open until
the chains are stitched, and the check counts them and fails on any other
unconstrained endpoint.

Placement is coloured by clock region in the picture (flip-flops carry their
RTL names and take their region's colour; ABC's combinational cells are
unnamed and shown grey): COV blue, SOLVE green, ACT_A red, ACT_B orange, CAP
purple and the macros dark grey.
