.. ---------------------------------------------------------------------------
.. rtl_check.rst  Register pairing of the rtl check on run route1
.. ---------------------------------------------------------------------------

=======================================
Run route1: the rtl check and its pairs
=======================================

The rtl check of the sign-off command compares the final netlist with the
RTL register by register. On run route1 it left the registers item failed,
while the equiv check proved all 16,694 next states of the final netlist
equal to the synthesized netlist. Of the 503 failing registers, 386 hold or
read slot 1 of the coefficient banks of the two actuators, and 117 in u_cov
read registers that synthesis merged. The netlist is right. The check pairs
the bank registers by their printed names, and synthesis printed those names
by a flat bit index into packed words.

1 Report of the check
=====================

The registers item of the check's report (report.json of the route1
sign-off run, 3,179 s) reads as follows.

::

    fail registers: 503 of 17128 registers' next states differ from the RTL:
         u_act_a.shadow[1][0], u_act_a.shadow[1][10], u_act_a.shadow[1][11],
         u_act_a.shadow[1][12], u_act_a.shadow[1][13] and 498 more
    note: 63 registers of the RTL have no partner: u_cov.tx_last_pass[1],
         u_cov.u_terms.unit[2].im_sum[4], ... and 58 more
    note: 148 registers of the final netlist have no partner:
         u_act_a.active[0][37]_reg, u_act_a.active[0][38]_reg, ... and 143 more

The points that the check did not prove are listed in points.txt of its
folder, and they are counted by kind in the following table.

==================================  =====  ============================================================
Points.txt kind                     Count  Registers
==================================  =====  ============================================================
differs registers                   74     u_act_a.shadow[1][0..36], u_act_b.shadow[1][0..36]
unmatched registers, actuators      312    apb_rd_data (37), solver_rd_data (37) and lane[1] operands
                                           op_x (32), op_poly (18), op_c_re (16), op_c_im (16), per actuator
unmatched registers, u_cov          117    u_terms.unit[0,2].u_mult_re.sum and carry (116), tx_active
only in the final netlist           148    active[0][37..73]_reg and shadow[0][37..73]_reg, per actuator
only in the RTL                     63     u_cov re_b, re_sum, im_sum bits, lane cp_*_sum_q[2:0],
                                           s9_cube_sum[0], tx_last_pass[1]
undecided registers                 3      u_solver.c16_im[12], c16_re[23], bank_rd_slot[3]
==================================  =====  ============================================================

The 503 of the item are the 74 that differ and the 429 unmatched ones. The
three undecided points of u_solver are not among them and are not examined
here.

2 Names on each side
====================

The banks are ``reg [36:0] active [0:7]`` and ``reg [36:0] shadow [0:7]``
in dpd_actuator. The RTL side of the check names a bank bit by slot and bit
(u_act_a.shadow[1][5] is slot 1, bit 5). Synthesis merged the ports of each
bank in the memory_share pass, which packs neighbouring words into one wide
register. The active bank became one word of 296 bits and the shadow bank
two words of 148 bits, so the netlist's index is word, then flat bit. The
same names come out of the synthesis steps run on dpd_actuator alone, and
the pass prints ``Merging ports 0, 1 (address 3'001)`` and so on. The
correspondence is given in the following table, with W = 37 bits.

=====================  ========================================  ==================================
RTL register           Netlist register                          Example
=====================  ========================================  ==================================
active[s][b]           active[0][W*s + b]_reg                    active[1][0] is active[0][37]_reg
shadow[s][b], s < 4    shadow[0][W*s + b]_reg                    shadow[1][0] is shadow[0][37]_reg
shadow[s][b], s >= 4   shadow[1][W*(s-4) + b]_reg                shadow[4][0] is shadow[1][0]_reg
=====================  ========================================  ==================================

The check paired the RTL's shadow[1][k] with the netlist register of the
same printed name, shadow[1][k]_reg, which holds slot 4. Slot 1 is written
on wr_slot = 1 and slot 4 on wr_slot = 4, so those 74 next states differ.
The registers that hold slot 1, active[0][37+k]_reg and shadow[0][37+k]_reg,
are the 148 that the check lists without a partner. Every register that
reads slot 1 then has an input without a partner, and these are the 312
unmatched registers of the actuators: lane 1 takes slots 1, 3, 5 and 7, and
both read ports take every slot. Lane 0 takes slots 0, 2, 4 and 6, and its
operands matched. The report does not print the pairs of the other slots.
It lists no RTL bank register without a partner, so the RTL's active[1] was
paired with some netlist register, most likely the slot 4 copy whose next
state follows the mispaired shadow[1].

The 117 unmatched registers of u_cov read RTL registers that synthesis
merged or removed. In the A units re_b and im_b take the same value every
cycle, and the netlist keeps im_b only. The low five bits of the products'
re_sum and im_sum are not in the netlist either. The check lists those as
RTL registers without a partner, although it states that merged registers
are handled. These are not array names, and a run of the own check in
section 4 covers them.

3 Own check
===========

scripts/check_rtl_arrays.py stands in for the failed item. It proves the
next state of every register of the actuators u_act_a and u_act_b equal to
the RTL, from equal register states, with the bank bits paired by the index
of section 2. The steps are as follows.

- The RTL is read with read_verilog, without the memory_share pass, and
  mapped to single-bit flops named after their Q bits. Flops with a constant
  D and flops with the same D are removed or merged, as synthesis does.
- The netlist's flops (DFFHQNx1, SDFHx1, DFFASRHQNx1) and the RTL's flops
  are cut into a Q input and a D output. The combinational cells come from
  the kit's Liberty. scan_en is held at 0, and clock gates, macros and fill
  are left out.
- Netlist registers pair with RTL registers by name, by an alias of the RTL
  flop's Q net, or, for an array whose netlist words are wider than the
  RTL's, by word and flat bit. Any register in scope without a partner
  fails the check.
- A miter of the D outputs in scope is built, with the X bits of the RTL as
  free inputs. ABC sweeps it and runs SAT on what is left, and an output
  that does not become the constant 0 fails the check.

The script exits 1 when a tool, file or report line is missing or a step
fails. It writes its report and all generated files to the work folder given
by --work, or to a new temporary folder, never to the repository. Options
select the netlist (--netlist, default build/dpd/6_final.v), the instances
(--scope) and name-only pairing (--pairing name).

4 Results
=========

The check was run on the route1 snapshot of the final and synthesized
netlists, with the RTL of the route1 sign-off run (the same hashes as its
report.json). Its runs are listed in the following table. Times are wall
times at one thread, two runs at a time.

==========  ===========================  =========================================  ======  ======
Netlist     Scope and pairing            Figures                                    Result  Time
==========  ===========================  =========================================  ======  ======
6_final.v   u_act_a, u_act_b, by index   4,146 registers compared, 4,146 proved,    pass    310 s
                                         none without a partner
1_synth.v   u_act_a, u_act_b, by index   4,146 registers compared, 4,146 proved,    pass    303 s
                                         none without a partner
6_final.v   u_cov.u_terms.unit[0] and    117 registers compared, 117 proved,        pass    278 s
            unit[2] u_mult_re, and       none without a partner
            u_cov.tx_active
==========  ===========================  =========================================  ======  ======

The first run and the swapped netlist of section 5 used the script as it
stands. The other runs were made before its last change, which only added
counts of the flops read. The third run takes exactly the 117 unmatched
registers of u_cov in section 1. With re_b merged into im_b and the constant bits removed, as
synthesis did, their next states equal the RTL's.

Every packed array of the netlist was found: the four banks and four arrays
of u_cov.u_terms (lag_sel, own_p, x_tap, yo_tap). In the actuators 120 RTL
flops are constant or merged, such as the low bits of cp_re_carry_q and the
sign copies of w_re_sum. They have no D output to compare and are listed in
the check's report.

5 Failing inputs
================

The check was run on the inputs of the following table, each of which must
fail. The swapped netlist is a copy outside the repository and the build
directory, in which the D pins of two bank flops of slot 4 trade nets. All
four runs exited with status 1.

==========================================  ================================================================
Input                                       Lines seen
==========================================  ================================================================
6_final.v copy with the D pins of           ``next states: 4146 registers, 4144 proved equal, 2 not proved``,
u_act_a.shadow[1][0]_reg and                ``not proved    u_act_a.shadow[4][0]_reg``,
shadow[1][1]_reg swapped                    ``not proved    u_act_a.shadow[4][1]_reg``
6_final.v with --pairing name               ``in scope: 3184 compared, 962 RTL only, 962 netlist only``,
                                            ``next states: 3184 registers, 2634 proved equal, 550 not proved``
missing netlist                             ``FAIL  cannot read .../missing.v``
PATH without yosys                          ``FAIL  yosys not on PATH``
==========================================  ================================================================

The run with name pairing repeats the check's result. Its 550 registers not
proved are shadow[1][0..36] of both actuators, the 74 of section 1, and the
registers that read the unpaired slots. The rtl check left only lane 1 and
the read ports unmatched, so it must have paired slots 2 to 7 by other
means.

6 Conclusion
============

The final netlist of route1 matches the RTL in the actuators. The rtl check
fails because it pairs the packed bank words by printed name. The item
stays on the pending list with a reason that starts with ``tool:``, and
this check stands in for it.

Not checked here: registers outside the scopes of section 4, scan mode,
the asynchronous pins of the reset synchronizers and power-up state. Clocks,
resets and outputs passed in the rtl check itself. The scan chain and the
gated clocks are left to the equiv, gatesim and crossings checks.
