.. ---------------------------------------------------------------------------
.. route1.rst  First pass through clock tree, routing and GDS
.. ---------------------------------------------------------------------------

======================================================
Run route1: first pass to GDS and a whole sign-off run
======================================================

This run took the placed database of run ci1 (RTL of commit 2cbf980, flow
through placement of commit 2227120) through the new stages of commits
e08618f to 9c03795: scan stitching, the clock trunk and regional trees,
balance and repair at SS and FF, global and detailed routing, fill and the
GDS merge. Stages ran at 4 threads and the detailed router at 12.

1 Scan chains
=============

The stitch stage formed ten chains in 17 s, with 32 mm of chain wire for
16,677 flip-flops. Every synchronizer first stage stands right ahead of its
second stage. The chains are listed in the following table.

=====  ========  ===========
Chain  Clock     Flip-flops
=====  ========  ===========
0-7    clk_core  2,054-2,057
8      clk_orx   152
9      pclk      86
=====  ========  ===========

The shift simulation (run scan1) passed on every chain of the stitched
database and of the database with the tree.

2 Clock tree
============

The gates were placed at the centre of their sinks and the trunk buffer at
the clk_core pin, with the junction 6 um under the covariance macros. The
branches were matched by BUFx2 stages in front of the short branches and by
sizing the branch buffers, which left a spread of 14.2 ps at the gates
(target 10 ps). The tree builder gave depths of 6 to 7 levels for COV
(9,060 registers) and 2 to 5 for the other regions, with 2,290 tree buffers
and 1,581 dummy loads.

The first balance attempt read clock nets without parasitics, because
estimate_parasitics leaves clock nets out while clocks are ideal, and the
regions came out 160 ps later than measured. The stage now sets propagated
clocks first. Pad buffers after the gates then brought the regional means
to the following figures (SS, 5% late derate, placement parasitics).

======  ==========  ==========  =========
Region  Before pad  After pad   Spread
======  ==========  ==========  =========
ACT_A   362.9 ps    448.5 ps    23.5 ps
ACT_B   364.5 ps    450.7 ps    15.9 ps
COV     441.1 ps    441.1 ps    104.4 ps
SOLVE   355.0 ps    441.5 ps    57.3 ps
CAP     333.3 ps    445.3 ps    115.2 ps
CTRL    369.6 ps    465.6 ps    64.5 ps
======  ==========  ==========  =========

The clock table of the repaired database 4_cts.odb gave a clk_core insertion
of up to 563.1 ps and a skew of 129.8 ps over all sinks, against 350 ps and
80 ps. clk_orx met both (256.8 ps and 58.3 ps). The causes are the long
path to the gates (about 205 ps from the pin at SS, where the plan allowed
115 ps), the depth of the COV tree, and a few late leaves of COV and CAP
(the slowest 1% of COV lie 30 to 80 ps behind its median). The regions were
padded to the deepest one, so every region inherits its insertion.

3 Repair and global routing
===========================

Repair after the tree met setup at placement parasitics (+6.7 ps) with 10
buffers and inserted 5,901 hold buffers, most on scan inputs between
regions. Global routing finished with no overflow on M2 to M7 (M2 39%, M3
32% of the derated tracks). On global-route parasitics the setup WNS was
-150.5 ps and hold -52.0 ps. Repair inserted 90 buffers, resized 241 cells
and added 654 hold buffers, which left -34.3 ps (TNS -946.6 ps) after the
incremental route and +8.1 ps of hold. The worst paths start in u_cov's
lane phase register and end in the multiplier rows of the same lane, with
the capture clock 47 ps earlier than the launch clock, which is the COV
tree's own spread.

4 Detailed routing, fill and GDS
================================

Detailed routing ran on M2 to M7 at 12 threads and reached 0 violations in
eight iterations and 105 minutes. Memory peaked at 45.7 GB of the machine's
47 GB, so a swap file was added while it ran, and the router should run at 8
threads on this machine next time. The violation count after each iteration
is given in the following table.

=========  ==========
Iteration  Violations
=========  ==========
0          40,261
1          5,430
2          3,784
3          124
4          8
5          1
6          1
7          0
=========  ==========

Most of the first iteration's violations were end-of-line keep-outs and
shorts on M2 at the cell pins (13,440 and 3,451). The routed design has
770 mm of signal wire (M2 205 mm, M3 281 mm, M4 167 mm, M5 54 mm, M6 59 mm,
M7 5 mm) and 1.46 million vias, and check_antennas found nothing. The first
finish stopped because the fill list held LVT cells only and the SLVT rows
need fill of their own flavour (DPL-0050). With both, 175,290 fill and decap
cells were placed, and KLayout merged the GDS with the macro cells left
empty, since the macro abstracts carry no layout.

5 Clock table
=============

The clock table of the final database, with the SS parasitics that the
sign-off run extracted, is given below as the script printed it (SS, 5%
late derate, ps).

::

    Region   Gate         Location        Gate  Earliest  Latest   Skew  Flops
    ACT_A    u_cg_act_a   187.06, 52.65  167.9    418.8    445.8   27.0   2073
    ACT_B    u_cg_act_b   178.09, 41.31  165.4    421.7    438.6   16.9   2073
    COV      u_cg_cov     116.26, 92.07  187.6    419.6    528.9  109.3   9060
    SOLVE    u_cg_solve   212.00, 126.90 167.1    422.3    482.1   59.9   1932
    CAP      u_cg_cap      47.84, 25.65  168.1    399.0    493.7   94.7    410
    CTRL     -            -                  -    427.6    496.7   69.1    897
    clk_orx  -            -                  -    161.3    210.0   48.7    156

    FAIL  clk_core max insertion  528.9 ps (limit 350 ps)
    FAIL  clk_core skew over all sinks  130.0 ps (limit 80 ps), 16457 sinks
    pass  clk_orx  max insertion  210.0 ps (limit 350 ps)
    pass  clk_orx  skew over all sinks   48.7 ps (limit 80 ps), 158 sinks
    pass  clk_core gated share 94.55% (15548 of 16445 flip-flops, least 85%)

The gates are clocked within 22.2 ps of each other after routing (14.2 ps
at placement). The COV gate is the latest, because its branch buffer was
sized down during matching and its branch runs longest on the routed wires.

6 Whole sign-off run
====================

``signoff run signoff/dpd.toml -j 12 --record`` ran on the final database,
netlist and GDS in both modes at every corner. Its lines for the checks
that missed are the following.

::

    OPEN  slack        35 of 42 items passed
      fail setup/func/SS: -0.029889 ns, u_cov.u_lane0.phase_high_reg/QN to
           u_cov.u_lane0.u_mult_ir.sum[14]_reg/D; 54 of 34243 endpoints miss, by 0.6146 ns in all
      fail hold/func/FF: -0.006191 ns, scan_in[2] to u_capture.txref_b_wdata[24]_reg/SI;
           3 of 34234 endpoints miss
      fail hold/func/SS: -0.000789 ns, scan_in[6] to u_act_b.acc_im_carry[4]_reg/SI
    OPEN  electrical   11 of 13 items passed
      fail slew/func/SS: 22 pins over; worst u_ctrl.gate_solve_reg/SI 0.3509 ns (at most 0.32)
    OPEN  clocks       18 of 22 items passed
      fail port_skew/func/SS/clk_core: 0.05597 ns (at most 0.044444),
           u_capture.rd_orx[5]_reg/CLK at 0.4624, mean 0.4065; 2 of 147 port registers over
      fail slew/func/TT: 88.321 ps (at most 60), u_orx_capture.in_data_q[23]_reg/CLK; 22 of 16691 pins over
    OPEN  sdc          20 of 22 items passed
      fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 7 more: [0, 0] ns
           against the mean clock arrival at SS (max above 0)
    OPEN  drc          3 of 5 items passed
      fail rule/M6.W.2: 388 of 'Max. vertical width of M6 : 640nm' at (159.06, 79.76) ...
      fail rule/V7.M7.EN.1: 78 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    OPEN  power        4 of 5 items passed
      fail period/clk_orx: the workload test=workload runs clk_orx at 3.552 ns, and the
           mode func signs it off at 4.069 ns; pass the bench that period in power.workload
    OPEN  ir           0 of 1 items passed
      error run: the workload's power is not known

The rtl check (5 of 6 items) found 503 of 17,128 registers whose next
states do not match the RTL: 74 differ, which are slot 1 of the shadow bank
in both actuators, and 429 have no partner. Yosys names the flattened arrays
by bit index (u_act_a.active[0][37] is slot 1, bit 0), so the pairing is
suspect. This has not been examined yet. The run ended as follows.

::

    SIGNOFF FAIL dpd (not signed off): 7 passed; failed: gatesim, equiv, structure,
    crossings, placement, macros, grid, routing, antenna, lvs, corners, parasitics,
    constrained, exceptions, record; open: rtl, power, ir, drc, slack, clocks,
    electrical, sdc; not applicable: frozen, rebuilt, levels, faults

Every other check passed, or failed only because its pending row had become
stale: gatesim (every run on both netlists from four starts), equiv,
structure (with the three unread APB inputs listed), crossings, placement,
macros, grid, routing, antenna, lvs, corners, parasitics, constrained and
exceptions. Lock, design, bench, coverage, mutants, size and goals passed, and record
wrote the run's 15 figures to runs/signoff.csv. The pending list was brought
to the run's misses after it.

The misses have these causes, and each is the next work.

- Setup: the COV tree spreads 109 ps, and the worst paths are captured
  47 ps early inside one lane. An ECO stage on the routed database
  (repair_timing on the extracted parasitics, incremental routing) is not
  written yet.
- Hold on scan_in: the port budget of the scan inputs is 0 ns in func, so the
  first flop of each chain is timed against the full clock latency. Those
  budgets also fail the sdc check, so they must become real shift budgets.
- Slew on gate_solve_reg/SI and 21 other pins: the tree stage moves each
  gate's enable register beside its gate after the chains were stitched by
  location, which stretches two chain links. The registers must move before
  the stitching.
- Port skew on rd_orx[5]: the first flop of chain 0 is a port register
  through scan_in[0]. It is clocked 56 ps after the mean arrival.
- Clock pin slew on clk_orx: the tree builder left leaves of clk_orx over
  60 ps at TT. The clk_orx tree needs the slew limit, which the SDC does not
  set.
- DRC: the grid joins M5 to M8 with via stacks through M6 and M7, whose M6
  landing shapes are wider than the 640 nm rule allows. The grid needs M6
  and M7 straps or a via stack rule.
- Power: the workload ties clk_orx to four clk_core periods. With
  +orx_ps=4070 on the final netlist (run power2, ``--only bench,power,ir``)
  the workload reported 4.583 cycles per sample against its limit of 4, so
  the bench was left unchanged and the cause is still open.

The project's own checks on the final database gave the following results.

=================  ======  =========================================================
Check              Result  Figure
=================  ======  =========================================================
check_vt_share     pass    4.35% SLVT of 140,233 cells
check_utilization  pass    55.44% starting, 57.40% final
check_gated_share  pass    94.55% of clk_core flip-flops behind a gate
clock_table        FAIL    insertion 528.9 ps, skew 130.0 ps (section 5)
scan_shift         pass    ten of ten chains, 1,176 s
check_reset_x RTL  pass    531 samples
check_reset_x net  FAIL    scan_out unknown after reset, 488 errors in 531 samples
=================  ======  =========================================================

The gate-level X check fails because scan_out now follows the last flop of
each chain, which has no reset, while the check counts scan_out as a control
output. Either scan_out is held low outside shift or the check's list
changes with a reason. It stays in as a listed miss.
