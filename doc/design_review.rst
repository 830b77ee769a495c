.. ---------------------------------------------------------------------------
.. design_review.rst  Lauenburg-DPD design review record
.. ---------------------------------------------------------------------------

=================================
Lauenburg-DPD Design Review
=================================

1 Review
========

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its budgets.
Only faults that could be shown with a failing case were kept. A second
review of the corrected plan, and a review of the block specification and
the interface specification, followed in the same way. Every change of the
architecture since the plan is listed too, with its reason.

The results are listed in the following table. Rows R1 to R13 are the first
review of the plan, S1 to S4 the second, P1 to P11 the review of the
specification, A1 to A6 the changes of the architecture, and F1 to F4 the
review of the floorplan of change A6, made in the same way. Section numbers
refer to the Lauenburg-DPD Block Specification unless the Interface
Specification is named. 

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The ORx arm crosses into clk_orx through a synchronizer, so the ORx
       block starts one clk_orx edge early or late from one capture to the
       next. A one-sample slip at a 100 MHz carrier leaves an error only
       about 3 dB below the signal, and the coefficients jump between
       updates.
     - high
     - An alignment phase correlates TX and ORx at lags -2 to +2 and takes
       the peak. The build sums samples 2 to 253, and both TX captures start
       on the same cycle (section 2.5).
     - run phase_sweep
   * - R2
     - The solver's c vector is never loaded from the live bank. It is
       random after power-up, and after a core reset alone it still holds
       the old c while the bank is the identity, so the first update loads
       random coefficients or about 2c minus the identity.
     - high
     - Each solve starts by copying the target branch's active bank into c
       (section 2.6).
     - runs first_update_random, resets_alone
   * - R3
     - One gain G and one loop delay D served both branches, while the
       capture picks the branch by the ORx tag. A 30 degree phase difference
       between the two feedback paths leaves the error at -5.7 dB and
       rotates the other branch's linear term.
     - medium
     - G and D per branch (GAIN_A, GAIN_B, DELAY), selected by the latched
       tag.
     - run update
   * - R4
     - The error used the loop delay with the wrong sign and applied it
       twice, once in the capture start and once in the formula.
     - medium
     - The error is taken at the aligned ORx sample, and D only delays the
       start of the ORx capture (section 2.5).
     - run update, reference model
   * - R5
     - An APB covariance read did not open the COV gate, so the macro got no
       clock edge and the read returned a stale word or hung.
     - medium
     - APB access to a region's memory is a term of that region's enable,
       held until the read data is registered (section 5.2).
     - run apb_rules
   * - R6
     - Enable registers reset to 0, so SOLVE, CAP and the stopped actuators
       were never reset and stayed unknown in four-state simulation.
     - high
     - Every enable register resets to 1 (section 5.2).
     - four-state Icarus run, gate-level runs from random starts
   * - R7
     - A reset of one domain alone replays or invents a transfer. A presetn
       pulse after an odd number of accesses gives the core a new request, a
       core reset during an access later performs a write that was already
       answered with pslverr, and an ORx reset during a capture fakes a done.
     - high
     - Each reset is synchronized into every domain that shares a handshake
       with it and clears both halves, except that rst_orx_n leaves the
       core's ORx arm and stop toggles as they are. APB answers pslverr
       until it has seen the core reset released, an ORx reset aborts a
       capture with ORX_RESET, and the minimum reset lengths cover the
       other domains' synchronizers (section 3).
     - runs resets_alone, resets_together
   * - R8
     - Clearing EN_A stopped the actuator clock with samples in flight, so
       tx_out_a_valid could stay at 1 and stale samples came out when the
       branch was enabled again.
     - high
     - The busy counter keeps the clock until the branch has drained, the
       valid is low while stopped, and the tap memory is cleared on
       re-enable (sections 2.4 and 5.2).
     - run branch_gating
   * - R9
     - Holding scan_en at 1 by case analysis in the shift mode makes it
       constant in every mode, which sign-off rejects, and leaves the scan
       enable fan-out untimed.
     - medium
     - The shift mode sets scan_mode = 1 and leaves scan_en free with an
       input delay (section 8).
     - shift-mode timing run, scan shift simulation
   * - R10
     - A capture that is mostly blank gives a rank-deficient covariance, and
       the step denominator can round to zero with a nonzero residual. There
       was no guard on the division or on the result.
     - medium
     - LAMBDA is added to the diagonal, and the DENOM, ALPHA_RANGE,
       BETA_RANGE and COEF_RANGE aborts leave the shadow bank unchanged
       (section 2.6).
     - run blank_capture
   * - R11
     - The floorplan did not fit. Under 84 um covariance macros a 124 um
       core left a 6.4 um band where the ORx macros stood, the south macros
       had no room at the ends, and the east half of the north row was 6 um
       short.
     - high
     - The floorplan is drawn from the real macro sizes on a 196 by 131 um
       core with stated channels, the vector macros on the east edge and the
       capture macros at the south-west (section 6).
     - floorplan run and check
   * - R12
     - An average cell area of 0.11 um2 is below what 9,100 scan flip-flops
       at 0.3645 um2 allow, so utilization would have been 61 to 63%, and
       macro input hold adds 2,000 to 6,400 buffers.
     - medium
     - The area is derived from flip-flops and other cells separately, with
       taps and hold buffers, and the outline is fixed from the first full
       synthesis (section 6.1).
     - cell count at first synthesis, floorplan run and check
   * - R13
     - A tapped trunk cannot give every tap the same delay. Taps spread over
       77 um give 58 to 85 ps, and with 40 ps between regional trees the skew
       reaches 98 to 125 ps against 80. Insertion read 362 ps with derate.
     - high
     - One junction with six delay-matched branches, regional trees held to
       165 +/- 10 ps, a stated skew split and TX port registers placed near
       the mean arrival (section 5).
     - per-region clock table from the routed database
   * - S1
     - With the two TX valids offset, the coupling terms of the live path and
       of the capture used different partner samples, so the update learned
       terms that the actuator did not apply.
     - high
     - A/B pairs are formed once at the input by u_pair, and whole pairs feed
       the live basis, both actuators and the capture (section 2.4).
     - run pairing
   * - S2
     - A change of orx_branch during the ORx capture mixed both antennas'
       feedback into one update.
     - high
     - The tag is compared on every valid sample, and a mismatch aborts with
       TAG_CHANGE (section 2.5).
     - run orx_cases
   * - S3
     - A bank load was lost when its branch was disabled during the update,
       because the ACT gate closed before the solver wrote the shadow bank.
     - high
     - The target branch's ACT gate stays open through the solve and
       coefficient update phases and while a swap is pending, and the swap
       is applied at the marked pair (sections 2.7 and 5.2).
     - run branch_gating
   * - S4
     - The live basis clock stopped before the last TX samples had drained
       through it to the actuators.
     - high
     - Both branches' busy counters are terms of the COV enable, and the busy
       count covers the whole path from the TX input register (section 5.2).
     - run branch_gating
   * - P1
     - A capture at -11 dBFS (0.2 rms in each part) with a third-order PA
       term of -0.16, and LAMBDA, THRESH and MU at reset, worked through the
       integer steps of sections 2.5 and 2.6: rho = 75 and sigma = 7 in the
       first iteration, then rho = 1 and sigma = 0, so the update aborts with
       DENOM. At -17 dBFS rho is 0 at the start, the loop is skipped and the
       update ends OK with delta = 0. At -7 dBFS the 20 iterations diverge to
       a delta of about 13 against 0.05. Solved in floating point, the same A
       and bv converge well within 20 iterations. bv and the residual lie
       near 2^-10, so they keep about 14 significant bits in Q8.24, and
       dot(r, r) >>> 24 keeps about 6.
     - high
     - A and bv are R and b scaled by 2^-6 instead of 2^-14, which leaves
       the solution unchanged and lifts the vectors by 8 bits. LAMBDA resets
       to 0x40000 and THRESH to 16. In the reference model's closed loop
       (Gaussian TX at -10 dBFS, third-order and memory PA terms) 160 of 160
       updates then end OK, with 10.8 iterations on average (section 2.6).
     - run update, and the reference model's self-test
   * - P2
     - The TX capture has no time limit. With ADAPT = 1 and both EN bits 0,
       or with the TX valids stopping part-way through the capture, the
       marked pair or the 256th pair never arrives. The update stays in the
       capture phase with no status code, and every shadow bank and COMMAND
       write is refused until rst_core_n. With pairs more than 44 cycles
       apart the 55,000-cycle limit is missed.
     - high
     - The TX and ORx captures together get the 8,192-cycle limit, and code
       7 (CAP_TIMEOUT) covers both (section 2.7).
     - runs blank_capture, orx_cases
   * - P3
     - A capture in which the target branch has no sample gives R = 0 and
       b = 0. The loop is skipped, every term energy E(t) is 0, and the tie
       rule keeps terms 0 to N_TERMS-1. A bank that used terms 12 to 19 loses
       them, and the update still ends OK and sets the swap pending.
     - medium
     - A capture whose diagonal D(t) is zero for every term aborts with
       DENOM before the loop, so the shadow bank is left as it was
       (section 2.6).
     - run blank_capture
   * - P4
     - An update of branch A is building u_cov_a1 after u_cov_a0 was built
       last. An APB read of a branch A entry then finds section 2.5 naming
       a1 (the buffer last written) as current, which is in use and refused,
       while section 4 of the Interface Specification says the other buffer
       is readable.
     - medium
     - The current buffer is the one of the last completed build, so a read
       during the build returns the previous buffer (section 2.5).
     - run apb_rules
   * - P5
     - rst_orx_n is held low from before a frame trigger until after it.
       Section 2.7 gave either ORX_RESET (reset during the capture) or the
       ORx timeout after 8,192 cycles, since the reset was not asserted
       during the capture.
     - medium
     - rst_orx_n asserted in the capture phase, the arm included, aborts
       with ORX_RESET until the ORx capture has reported its last sample
       to the core. A later assertion leaves the update running
       (section 3).
     - runs resets_alone, orx_cases
   * - P6
     - After reset, SHADOW_A slot 0 is written with c = 8192, then
       COMMAND SWAP_A and a frame trigger follow. A read of SHADOW_A slot 0
       may return 8192 (the shadow keeps its contents) or 16384 (the banks
       are exchanged). Section 2.7 does not say which.
     - medium
     - A swap copies the shadow bank into the active bank, and the shadow
       keeps its contents (section 2.7).
     - run apb_rules
   * - P7
     - With SWAP_PEND_A = 1 and no update running, COMMAND = SWAP_B is
       written. Section 2 of the Interface Specification refuses it only for
       "that bank's branch", which COMMAND does not have, and section 4
       refuses COMMAND during any swap.
     - low
     - COMMAND is refused while an update runs, or when it sets a bit for a
       branch whose swap is already pending (Interface Specification
       section 2).
     - run apb_rules
   * - P8
     - COV_SEL selects entry 240, or VEC_SEL word 62, and the data register
       is read. The entry and word ranges are stated, but not whether such a
       read is refused or returns the macro word.
     - low
     - A read of a covariance entry above 229 or a vector word above 59 is
       refused (Interface Specification section 2).
     - run apb_rules
   * - P9
     - EN_A and EN_B are cleared with samples of branch A in flight, and a
       frame trigger follows with SWAP_PEND_A = 1. No pair is issued again,
       and branch A is not yet drained when the swap is marked, so
       section 2.7 applies the swap either once A has drained or never.
     - low
     - A disabled branch applies the swap once its pipeline has drained,
       unless a marked pair arrives first (section 2.7).
     - run branch_gating
   * - P10
     - With the 5% derate taken early on one sink and late on another, the
       uncommon path of about 260 ps (branch, gate and regional tree) adds
       26 ps, not 12, and the skew window sums to 81 ps against 80.
     - low
     - The clock table judges skew on arrivals without derate, where the
       window sums to 67 ps, and the derate is carried by the slack of every
       timed path (section 5.4).
     - per-region clock table from the routed database
   * - P11
     - Both branches are enabled and B's valids drift so that one pair holds
       only A. The capture stores a zero word for B there, while B's live
       tap memory skips the pair, so the rebuilt x(n-1), e(n-1) and ep(n-1)
       of the next B sample differ from the live ones.
     - low
     - None. An update is exact only for full pairs or a disabled partner,
       which holds whenever both branches run at the radio rate with
       valids less than four cycles apart. Advancing the taps on every pair
       would instead put zeros into the live path. The limit is stated in
       section 2.4.
     - run pairing (full pairs only)
   * - A1
     - u_pair added in CTRL. The live path and the capture must use the same
       partner sample for the coupling terms (S1).
     - change
     - Pairs formed once at the input and issued at least four cycles apart
       (section 2.4).
     - run pairing
   * - A2
     - Frame mark added. The pulse marks one pair, at which the pending
       swaps are applied and the TX capture starts, so the capture holds
       only samples made with the new bank and the solver's copy of the
       active bank matches the bank live through the whole capture.
     - change
     - Section 2.7.
     - runs update, branch_gating
   * - A3
     - CAP_TIMEOUT added. A stopped clk_orx, an ORx stream with no valid
       samples or a TX stream that stops left the update in the capture
       phase for good, with shadow and COMMAND writes refused.
     - change
     - The update aborts when the TX or ORx capture is not done within
       8,192 cycles of the trigger pulse (section 2.7).
     - run orx_cases
   * - A4
     - Block-scaled direction vector in the solver. The product of A and p
       runs on 18-bit operands, and a fixed shift would drop the leading
       bits of a large p or all bits of a small one.
     - change
     - p is shifted right by s so that its largest part fits 18 bits, and
       the product is shifted back (section 2.6).
     - run update
   * - A5
     - APB covariance reads refused during the solve. The solve reads the
       current buffer through the single port of its macro during every
       matrix-vector product, and an APB read would take port cycles from
       it.
     - change
     - The read is refused with pslverr while the solve uses the buffer
       (Interface Specification, section 4).
     - run apb_rules
   * - A6
     - Smaller fixed outline and capture macros at the north-west. The
       outline followed the synthesized area, which lay 8 um2 below a step
       of the core, and the capture macros at the south-west pulled the
       regenerating basis and the covariance logic across the die.
     - change
     - Core fixed at 253.962 by 170.640 um, 56% of run area4's area; the
       capture pairs at the north-west facing one channel, the TX windows
       split by branch (sections 6.1 to 6.4).
     - runs area2, area4 and signoff11
   * - F1
     - The junction was still given at x = 98 um, y = 47 um, under the lane
       channel. A trunk to that point is 155 um long and adds 55 ps, for
       380 ps of insertion against 350 ps.
     - medium
     - The text was out of date. The flow places the junction 6 um below
       the covariance row on the trunk, at about (127, 81) (section 5).
     - clock table of run signoff11 on global-route parasitics: gates at
       88.4 to 88.7 ps, but 363.0 ps of insertion at a COV macro clock
       pin, over the limit (row I38); extracted final table of run
       signoff12: 336.8 ps, within it
   * - F2
     - The north band west of the covariance row has 4,305 um2 free beside
       the capture macros, and the regenerating basis and the term former
       alone need about 4,380 um2 at the design's share of products.
     - medium
     - None in the plan. The placer may spread both units into the band
       below, and the region-span table shows where they land.
     - region-span table of run signoff11: COV from x = 3 to 244 um, the
       regenerating basis beside the capture macros
   * - F3
     - The clk_orx tree was described as small, at the south-west. Its sinks
       now span about 150 by 40 um, from the ORx pins to the write ports
       at the north-west.
     - low
     - The text is corrected. About 115 ps of wire stays well within
       350 ps of insertion (section 5).
     - clock table of run signoff11 on global-route parasitics: 325.9 ps
       and 77.9 ps of skew, 2 ps inside the limit; extracted final table
       of run signoff12: 276.1 ps and 64.5 ps
   * - F4
     - ``u_vec_0`` cannot be flush with the north edge with its pins on the
       M4 tracks, and the east-flush x is off the site grid.
     - low
     - Both are exceptions that the flow and the floorplan check already
       make (one track short of the edge, x flush east). Section 6.2 now
       says so.
     - floorplan check in CI

2 Implementation review
=======================

The routed design of run route1 was read against the specification's
targets and the sign-off run, and each finding was traced to its cause in
the flow. The findings and their fixes are listed in the following table.
Rows I1 to I13 are the findings, and the last column names the run that
shows the fix or, where the target is still missed, the best figure. Run
signoff1 is the first routed run with the fixes of rows I1 to I13. Rows I14
to I18 are the misses that run signoff1's sign-off and own checks reported,
each traced to its cause in that run's reports; run signoff2 is the first
with their fixes. Rows I19 and I20 are the misses of run signoff2 that remained
or stood within a few ps of their limit; run signoff3 is the first with
their fixes, and run signoff5, make signoff from a clean clone, shows them
up to the sign-off verdict. Rows I21 to I26 are the findings of a reading
of signoff5's records, reports and layout, rows I27 and I28 the faults
of the ECO stage's clock step that run signoff8 met, and rows I29 and
I30 its hold miss at FF and what the fix of it showed in run signoff9.
Rows I31 to I36 are the findings of a reading of release 1.3 for area
(its size, synthesis, outline, floorplan, margins and power), and rows
I37 to I39 what runs signoff11 and signoff12 of the area flow showed, and rows
I40 and I41 what run signoff13 of the mend of PHASE and of the ORx stop
showed, and rows I42 and I43 what run signoff14's hold miss in shift mode
showed. Runs signoff6 and signoff7 are
make signoff runs with their fixes, and neither has reached the sign-off
verdict yet: signoff6 was stopped at global routing and signoff7 in the ECO
stage, after detailed routing ended clean. Run signoff9 (release 1.2, SIGNOFF
PASS) holds the fixes of rows I21 to I29, and run signoff10 (release 1.3,
SIGNOFF PASS, every stage built from a fresh clone) those of rows I21 to
I30.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - Case
     - Finding
     - Severity
     - Fix or reason for none
     - Covered by
   * - I1
     - clk_core insertion 528.9 ps and skew 130.0 ps after routing, against
       350 ps and 80 ps. About 170 ps pass from the pin to the gates, the
       COV tree has 6 to 7 levels over 9,060 registers spread over half the
       die with leaves up to 120 ps of wire from their branch points, and
       every region is padded to the deepest.
     - high
     - Run route2 keeps OpenROAD's regional trees with a stronger trunk and
       matched branches, which moved the CTS-stage figures little (573.0 ps,
       135.4 ps). Attempt B puts the gates together at the junction with own
       balanced regional trees (423.9 ps, 139.0 ps). Attempt C carries that
       tree on M5 to M7 and delays the near subtrees (357.1 ps, 32.9 ps on
       clock wires estimated at M6's resistance). Attempt C is in the flow
       since commit 4963aff; routed in run signoff1 it gave 395.6 ps and
       75.8 ps, with the gates within 0.4 ps.
     - run signoff1: skew met (75.8 ps), insertion missed (395.6 ps);
       best so far runs signoff2 and signoff5: insertion 361.7 ps (missed),
       skew 46.3 and 57.0 ps
   * - I2
     - The chains were stitched by location alone and crossed the regional
       trees often, and repair inserted 6,555 hold buffers, most on scan
       hops between regions.
     - medium
     - clk_core chains take one region after the other in serpentine order
       (Block Specification, section 8).
     - runs route2 and signoff1 (hold buffers after the tree and global
       routing 4,211 and 3,671 against 6,555)
   * - I3
     - Setup -29.9 ps at func SS in the COV lanes, from the spread inside
       the COV tree, with no repair on the routed database.
     - medium
     - make eco: extraction with the platform's rules and repair by swaps
       between LVT and SLVT, which need no routing (the detailed router did
       not route added cells on the routed database, run route2).
     - run signoff1: setup +2.0 ps (185 swaps)
   * - I4
     - Hold -6.2 ps at FF from scan_in ports to the first flops of chains
       2 and 6, whose clock arrives late, with the last repair on global
       routing parasitics.
     - medium
     - The scan_in hold misses are gone. The ECO stage cannot repair hold
       by swaps, and run signoff1 misses hold by 7.5 ps at FF inside COV,
       from the COV tree's routed spread (I1).
     - run signoff1: hold -7.5 ps at FF (open)
   * - I5
     - Slew 350.9 ps on 22 pins, because the enable registers were moved
       beside their gates after the chains were stitched.
     - medium
     - Gates and enable registers move before the chains are formed, and
       repair_design follows the stitching; the ECO stage swaps drivers of
       slew misses to SLVT.
     - run signoff1: 2 pins at 342.0 ps on one 25-load net (open)
   * - I6
     - Clock-pin slew 88.3 ps at TT on 22 clk_orx pins, left on the long
       upper-level wires of the clk_orx tree, and the port register
       u_capture.rd_orx[5] clocked 56.0 ps from the mean.
     - medium
     - The clk_orx rebuild of the first ECO stage was dropped with its
       routing; the tree builder's clk_orx tree met both clock checks.
     - run signoff1: clk_orx pins and port registers pass; 3 CTRL clk_core
       pins at 70.1 ps (open)
   * - I7
     - The scan ports carried 0 ns delays in func.
     - low
     - The scan ports take the TX budgets in func (400 ps in, 445 ps out),
       and each scan_out passes an AND gate with scan_en, so no chain path
       is active in func.
     - run signoff1, sdc check passed; the scan_en port lacks its own
       buffer, fixed at commit 5243ab6 (not yet run)
   * - I8
     - 388 M6.W.2 and 78 V7.M7.EN.1 at the via stacks from the M5 straps to
       M8.
     - medium
     - M6 and M7 straps, each layer joined to the next (Block
       Specification, section 6.5).
     - run signoff1, drc check: no marker beyond the stock rules
   * - I9
     - The workload clocked clk_orx at 3.552 ns and, at 4.069 ns, reported
       4.583 cycles per sample. The testbench paced TX from clk_orx, so the
       figure was the testbench's own pace.
     - medium
     - TX is paced every four clk_core cycles in the workload, which runs
       at the func clocks (Verification Plan).
     - run workload, 4.000 cycles per sample
   * - I10
     - The rtl check reported 503 of 17,128 registers unmatched, 74 of them
       differing in shadow slot 1 of both actuators.
     - medium
     - The cause was synthesis's names of the packed banks, fixed in row
       I21 (runs/rtl_check.rst).
     - runs rtl_check, rtl16 (signoff 1.6d) and signoff1 (501 of 17,127);
       fixed by row I21
   * - I11
     - scan_out was unknown after reset on the final netlist, because the
       chains end on flops without a reset.
     - low
     - scan_out is gated by scan_en (I7).
     - run signoff1, reset_x_gate passed
   * - I12
     - make signoff had never run from a clean checkout, and the detailed
       router peaked at 45.7 GB at 12 threads.
     - medium
     - The router runs at 8 threads by default (42.3 GB peak in run
       signoff1), and the own checks run beside the sign-off command.
     - run signoff1 (make signoff in a clean clone, restarted twice at
       stages not yet run, runs/signoff1.rst)
   * - I13
     - CI took about 39 minutes against the aim of 20.
     - low
     - Function checks and the flow run side by side, and the checks of the
       placed database side by side after them.
     - run ci2, 26 minutes
   * - I14
     - Static IR drop 3.16% on VDD and 2.92% on VSS at u_vec_0.u_rf (run
       signoff1), against 2%. Only three register files exceed 2%; each was
       crossed by one or two core M5 straps a rail, and its M4 supply pins
       carried the current sideways.
     - medium
     - Each macro has a grid of its own M5 straps joined to the core M6
       straps: 1.08 um pitch over the register files, 2.16 um over the
       SRAMs. A drop estimate with the macros' power alone on signoff1's
       floorplan read 22.1 mV on the old grid (sign-off: 22.1 mV) and
       11.1 mV on the new one.
     - run signoff2, 1.60% on VDD and 1.53% on VSS (ir passes)
   * - I15
     - Clock-pin slew 70.1 ps at TT on three CTRL pins of one leaf whose 15
       registers spread over 104 um (run signoff1), against 60 ps.
     - medium
     - A regional leaf whose registers span more than 60 um is split into
       two leaves on the same parent; the tree keeps its depth.
     - run signoff2, the CTRL leaf passes; 64.5 ps on 9 pins of two COV leaves (row I19)
   * - I16
     - Slew 342.0 ps at SS on two loads of a 25-load net after routing
       (run signoff1), against 320 ps; global routing had estimated it
       under the limit.
     - low
     - repair_design at global routing buffers nets within 20% of the slew
       limit (55 buffers in 32 nets in run signoff2).
     - run signoff2, no pin over the limit (electrical passes)
   * - I17
     - Hold -7.5 ps at FF on 24 endpoints in COV (run signoff1): the capture
       clock arrived 72.4 ps after the launch clock, and threshold swaps of
       the data path cannot add delay.
     - medium
     - The ECO stage swaps the LVT clock buffers on the capture side of each
       hold miss to SLVT, on the routed wires (on signoff1's routed
       database: hold +2.3 ps, setup +5.3 ps).
     - run signoff2, hold +0.6 ps at FF with no repair needed (slack passes); the swaps acted in run ecohold on signoff1's database
   * - I18
     - The scan_out gates hung on the scan_en port net beside its input
       buffer (run signoff1, port_buffers).
     - low
     - The gates hang on the input buffer's output (commit 5243ab6).
     - run signoff2, port_buffers passes
   * - I19
     - Clock-pin slew 64.5 ps at TT on 9 pins of two COV leaves (run
       signoff2), against 60 ps. Each leaf's registers lie in two groups
       about 23 um apart, which the tree stage's median split kept on one
       leaf; the far group sits at the end of the leaf wire (16.5 ps of
       wire delay), and a faster driver reached only 62.5 ps.
     - medium
     - The ECO stage first moves every register clock pin over 55 ps at TT
       to the nearest leaf of the same region within 20 um, where setup
       and hold keep their margins, and routes the changed leaf nets again
       (commits 17e656b and 177771f). Two fixes at the tree stage, a split
       at the gap and a move of the far group to near leaves, removed the
       same leaves' groups but raised the clk_core insertion estimate by
       about 7 ps (runs leafgap1 and leafgap2) and were not taken.
     - run signoff3: 11 pins moved, clocks failed only on its stale
       pending row (clock-pin slew met); run signoff5: the same 11 moves,
       clocks passes, worst clock-pin slew 54.9 ps at TT
   * - I20
     - Hold at FF met by +0.6 ps only after routing (run signoff2), with no
       repair, so a small change of extraction could break it.
     - low
     - The ECO stage's hold round swaps capture-side clock buffers to SLVT
       until hold reaches +3 ps or no candidate is left (commit 17e656b).
     - run signoff3: +1.9 ps after 9 swaps, then no candidate (target
       of +3 ps not reached in the ECO stage's view); run signoff5: the
       same, and +5.9 ps at FF in the sign-off timing
   * - I21
     - The rtl check failed 501 of 17,127 registers (run signoff5), and
       the pending row blamed the command. Yosys's memory_share packed
       each coefficient bank into wide words whose printed names belong to
       other RTL registers (netlist shadow[1][k]_reg held slot 4), and
       opt_merge merged re_b into im_b in term units 0 and 2.
     - high
     - Synthesis maps the arrays to registers before its memory pass, so
       every word keeps its slot and bit, names again the flops that
       opt_dff rebuilds, keeps u_cov.tx_last_pass[1] as a register and
       keeps re_b apart (commits 2d22a3e and e78d39b). The 'tool:' row and
       the own bank check that stood in for it are removed.
     - run rtl22: rtl passes on the synthesized netlist (17,127 of 17,128
       proved, bank_rd_slot[3] on 64 random runs); run signoff8: rtl
       passes 7 of 7 on the final netlist (1 of 52,139 compare points on
       20,000 random cycles)
   * - I22
     - clk_core insertion 361.7 ps at SS against 350 ps (run signoff5).
       The worst sink's path spends 120.1 ps in the shared path up to its
       gate output (port, LVT trunk and junction buffers, ICGx1 gate) and
       about 90 ps in the distance-bound upper levels of the far COV
       branches, whose latest leaf sets the balance target.
     - high
     - The shared path is SLVT with ICGx2 gates (commit b1a608e, run
       shared1: balance target 349.2 to 324.6 ps), and so are the regional
       trees and delay chains (commit 561c847, run treevt: 357.2 to
       320.3 ps on the new netlist's placement). The CTS stage no longer
       adds long-wire buffers after the balance (commit 181c8e8), and the
       tree stage puts repeaters on edges over 100 um (commit 188a014, run
       repeat1: target 310.8 ps). Attempt D, a floorplan
       by data flow (run dataflow1), brought SOLVE, CAP and ACT_A nearer
       the junction but spread COV, whose modules sit on three data paths,
       and raised the target by 12.6 ps; it was not taken.
     - run repeat1 (tree repeaters on edges over 100 um): 340.3 ps and
       37.7 ps on global-route parasitics; run signoff7's routed database
       before the ECO stage: 349.1 ps and 54.9 ps; run signoff8's final
       database, with the repeaters: 324.7 ps and 41.3 ps over all sinks
       (clock table own check passed); pending row removed
   * - I23
     - Hold at FF +5.9 ps at sign-off (run signoff5) against the 4 to 6 ps
       that flat timing at a top can lose.
     - medium
     - Hold is repaired with 12 ps of margin after the tree and global
       routing instead of 10 (commit 7e88e17).
     - runs signoff7 and repeat1: +12.0 ps at global routing (repeat1);
       run signoff8: -1.8 ps at FF at sign-off on one scan shift endpoint
       (the routed wires took 13.8 ps of the margin, and the ECO hold
       round has no LVT clock buffer to swap); run signoff9, with the
       data-side repair of row I29: see rows I29 and I30 (6 ps at FF not
       reached); run signoff10 (release 1.3), with the fix of row I30:
       +6.5 ps at FF at sign-off, the 6 ps aim met
   * - I24
     - The detailed router peaked at 42.9 GB, and 46.2 GB in the ECO
       stage's routing of five nets, on a 47 GB machine (run signoff5).
       Each finished tile's DRC data is kept until its quarter-die batch
       ends, the M1-M2 rail via arrays (4.0 million cuts at 36 nm) made up
       about 40% of it, and the ECO session held two corners' libraries and
       parasitics while it routed.
     - medium
     - Rail vias 288 nm apart (commit 7e1a302, 505,622 cuts), and the ECO
       clock step routes in a session of its own (commit bd73aaa).
     - run routemem (ECO 3.2 to 3.5 GB less at every step reached); run
       signoff7: detailed routing peaked at 32.3 GB (signoff5
       42.9 GB), 20.3 GB at 30% of the first (30.3 GB); run signoff8: the
       ECO routing peaked at 32.0 GB (signoff5 46.2 GB)
   * - I25
     - make signoff in a plain clone, with build/ an ordinary folder,
       failed the rtl_arrays own check, which refused a work folder inside
       the repository.
     - low
     - The check takes a work folder under build/, which git ignores
       (commit 72eac27). It has since left the own checks (row I21).
     - run signoff8, in a plain build/ folder: all seven own checks
       passed
   * - I26
     - The README named the release as the commit that holds it, while
       later commits changed the README.
     - low
     - The README lists each release by its commit hash.
     - README, section Releases
   * - I27
     - The ECO clock step's routing session stopped with DRT-1231 on
       u_cov.u_terms.yo_tap[0][6]_reg/SE, a pin of a net that no move
       touched (run signoff8).
     - high
     - The session runs again with the wires of each net that DRT-1231
       named removed, up to six rounds (commit ed608fc).
     - run signoff8: the second round routed clean (64 violations after
       the first iteration, 0 after the fourth)
   * - I28
     - The clock step moved all four registers of clk_orx_leaf7 (69.6 to
       72.1 ps at TT) and left its buffer driving nothing; the routing
       session's wire check stopped on the emptied net (run signoff8).
     - high
     - A leaf buffer left without a register is removed with its net, and
       the net above it is routed again (commit c3c83e5).
     - run signoff8, resumed at c3c83e5
   * - I29
     - Hold -1.8 ps at FF at sign-off on the scan shift endpoint
       u_cov.u_lane0.u_mult_ir.sum[10]_reg/SI (run signoff8). The ECO
       stage's only hold repair swapped capture-side LVT clock buffers to
       SLVT, and the all-SLVT clk_core tree leaves none.
     - high
     - The ECO clock step's second session puts a BUFx2 delay cell ahead
       of every endpoint under 7 ps of hold at FF (scan_en free) on the
       extraction of the routed wires, where setup keeps 30 ps at SS,
       places it with every other cell locked, and routes it in the clock
       step's routing session (commit be9ce3c).
     - run hold2 (the session on signoff8's routed database: 21
       endpoints, -1.79 ps estimated at +9.7 ps); run signoff9: 21 cells,
       hold +2.8 ps at FF in the ECO stage's view after routing and
       +2.826 ps at sign-off on another endpoint (row I30); slack passes
       and the pending row is removed
   * - I30
     - In run signoff9 the worst hold at FF after the ECO stage's routing
       (+2.8 ps, u_cov.u_lane0.u_mult_rr.carry[23]_reg/QN to
       carry[24]_reg/SI) was at 19.85 ps before it. Seven registers moved
       off clk_cov_leaf394, whose wire then ran shorter: the launch
       register that stayed on it is clocked 11.5 ps earlier, with 3.7 ps
       less clock-to-output, and the capture register's leaf393, which
       took six of them, 1.4 ps later. The clock step judges each move
       only by the moved register's own arrival change, and chooses the
       hold endpoints before the moves.
     - medium
     - Hold paths launched or captured by a register on a leaf that a
       move changes get a target 20 ps higher, 27 ps instead of 7 ps
       (commit 5fa2411, after release 1.2).
     - run signoff9: +2.8 ps at FF (slack passes; the 6 ps aim of row
       I23 is missed); run hold4 (ECO stage by hand on signoff8's routed
       database, sign-off command on the result, no make signoff):
       +6.515 ps at FF, setup +2.433 ps, SIGNOFF PASS; run signoff10
       (make signoff from a fresh clone of 6ddd969, release 1.3): 137
       cells, +6.515 ps at FF, setup +2.433 ps, SIGNOFF PASS
   * - I31
     - No run measured the size that the README and the plan gave: about
       1,400 cells for a 16-bit product and about 60 products, and section
       6.1 still gave the estimate of 9,100 flip-flops and a core of 196 by
       131 um, not the outline that was built. The pending row and the
       README cited different runs.
     - medium
     - Run units1 measured release 1.3 by unit and kind and one 16-bit
       product alone: 1,012 logic cells a product, 53 products, which hold
       36% of the cells. Section 6.1 gives the measured figures, and the
       pending row and the README cite signoff10's 135,866 placed cells.
     - runs units1 and units2 (the same table for the area flow)
   * - I32
     - Synthesis mapped arithmetic in its largest form: Kogge-Stone carry
       networks on every adder, ABC's delay script with buffering, and no
       small cells at all.
     - medium
     - Cells from xp5 up in LVT, Brent-Kung networks except the lanes and
       the basis polynomials, ABC's delay target 752 ps, HB delay cells
       for hold repair only (commit bc77651). The RTL already forms every
       product from radix-4 Booth rows and 3:2 trees, so Yosys's Booth pass
       has nothing to do; full-adder cells (1,305 against 988 cells a
       product) and ABC's area script (119,585 logic cells, as before) were
       measured and not taken. No flip-flop is duplicated beyond 36 kept
       for the rtl check and 10 on tie nets.
     - runs area1, area2 and units2: area -12.8% by unit, cells -2.0%;
       run signoff12: 127,974 synthesized cells and 22,548.8 um2 with
       macros (release 1.3: 132,684 and 25,470.8 um2)
   * - I33
     - The outline was derived from the synthesized area, 8 um2 below a
       step of the core, so any synthesis change moved the die.
     - low
     - The core is fixed in the settings at 253.962 by 170.640 um, 56% of
       run area4's measured area, 3:2 with the long side east-west, and
       the floorplan reports the size this netlist would have asked for
       (sections 6.1 and 6.4, row A6).
     - floorplan report of run signoff12: 55.66% after the scan swap
   * - I34
     - The floorplan of release 1.3 interleaved the actuators and spread
       COV from the west edge to the capture macros, on a die that is now
       smaller.
     - medium
     - Capture macros at the north-west facing one channel beside the
       regenerating basis, TX windows split by branch (row A6, rows F1 to
       F4). The clock trunk stays at the north edge centre with the
       junction of the five gates below the covariance row.
     - region-span table of run signoff11; clock table of run signoff12 on global-route parasitics
       (row I38)
   * - I35
     - Margins were thin in release 1.3 (+2.4 ps setup at SS, +6.5 ps hold
       at FF), and the area flow read -97.9 ps at placement and, in run
       signoff11, -2.7 ps after global routing but -40.2 ps at SS after
       detailed routing, on the register read-back select
       u_ctrl.apb_ack_rdata, whose decode fans out across the die on
       xp5 cells.
     - high
     - Setup repair at global routing keeps 15 ps of margin (commit
       b8215e9), since the ECO stage after routing only swaps threshold
       voltages. Hold repair keeps its 12 ps margin, with HB delay cells.
     - run signoff12: +2.0 ps setup and +11.9 ps hold after global
       routing; 2,513 and 394 hold cells before routing and 72 in the ECO
       stage (release 1.3: 3,509, 272 and 137); sign-off: setup
       +2.1 ps at SS, hold +7.07 ps at FF in func and +7.02 ps in shift
       (1.3: +2.4 and +6.5 ps)
   * - I36
     - Power of the area flow was not measured.
     - low
     - Measured by the sign-off command's power check on the final
       database.
     - run signoff12: 104.1 mW for the workload (macros 52.2 mW, clock
       15.9 mW, leakage 1.5 mW, other cells 34.5 mW), against 108.1 mW
       in release 1.3 (52.2, 15.5, 1.6 and 38.8 mW)
   * - I37
     - The ECO stage's clock step put each delay cell at its instance's
       centre (for a macro, deep inside it) and judged it by the slack read
       after the insertion, which leaves out the driver's routed wire. In
       run signoff11 one cell ahead of u_vec_0.u_rf/raddr_in[0] read
       4.19 -> -7.31 ps, and on signoff11's routed database
       u_capture.apb_rd_valid_reg/SI read 1.14 ps before a cell and
       -13.67 ps with the cell taken out again on the old connections.
     - medium
     - The cell stands at the pin, and its estimate adds the cell's own
       delay, at the fast corner for hold and the slow one for setup
       (commit b8215e9). The last session of the stage reads hold on the
       routed and extracted wires.
     - trial on signoff11's routed database (41 endpoints, every estimate
       over its target); run signoff12: 72 cells on 54 endpoints, every estimate over its
       target
   * - I38
     - clk_core insertion 363.0 ps on global-route parasitics in run
       signoff11, over 350 ps, at u_cov_b0's clock pin and 136 COV sinks
       over 350 ps, most of them in u_cov.u_lane0. The tree stage
       estimates clock wires with M6's resistance (11.9 ohm/um), and the
       edge from clk_cov_level3_buffer5 at (129.3, 109.9) to
       clk_cov_level2_buffer51 at (155.8, 155.5) reads 50.5 ps on global-
       route parasitics, and three delay-chain buffers (68.0 ps) that the
       tree stage's balance put in on its own estimate stand on that
       path. Run signoff11's record put the 50.5 ps on the macro's own
       feed, which was wrong.
     - high
     - Not fixed. Trial treem5 estimated the tree's clock wires with M5's
       resistance: COV's skew halved, but the latest sink stayed at
       354.6 ps, with worse setup at global routing, and it was not taken.
       Planned: chain buffers above sinks that global-route parasitics
       show late are taken out at the global-route stage, before the
       routes are fixed.
     - clock table of run signoff12 on global-route parasitics:
       363.0 ps; trial treem5: 354.6 ps; the extracted table of run
       signoff12 passes at 336.8 ps (56.6 ps of skew)
   * - I39
     - Detailed routing took 2 h 16 min in run signoff11 against 53 minutes
       in release 1.3, at 8 threads with 7.7 cores busy, with 10% more
       signal pins per um2 of core.
     - low
     - The router runs at 12 threads (commit b8215e9); the pin density
       is that of the smaller cells and the fixed outline.
     - run signoff12: 1 h 38 min, clean after five iterations, 30.8 GB
       peak in the router's log
   * - I40
     - The global-route stage runs ``repair_timing -hold`` with
       ``-allow_setup_violations``. In run signoff13 it put a 127 ps hold
       cell (HB4) on u_pair.pair_b_data[19] ahead of a 29-load buffer, on a
       path with under 30 ps of setup slack, and the stage ended at
       -97.1 ps of setup (TNS -1,216.2 ps) after its setup repair had
       reached +15.0 ps.
     - medium
     - Not changed. Trial grthold1 ran the stage without the option: 29
       hold cells instead of 311, +9.6 ps of setup and +8.0 ps of hold.
       The change moves every stage from global routing on, so it waits
       for a layout that can take it. The ECO stage's threshold swaps
       mend the miss on the routed wires.
     - trials grthold1 and vtswap1 (eight swaps: -97.1 to +3.2 ps on
       global-route parasitics); run signoff14's ECO row
   * - I41
     - A register clock pin over the slew target that the ECO stage's
       clock step cannot move: in run signoff13,
       u_ctrl.cov_apb_rd_en_reg/CLK read 69.1 ps at TT (limit 60 ps),
       85 um of leaf wire from its CTRL leaf buffer, with no CTRL leaf
       within 20 um.
     - high
     - The pin stage after the ECO stage puts a BUFx4 of the tree's
       flavour at each such pin, fed from the pin's own leaf net (commit
       cf8a4ec). It writes its database from a session without
       extraction (commit 8ce0912), since run signoff14's first pin stage
       wrote the rewritten wires of an extracting session and its routing
       met millions of markers.
     - signoff13's routed database: 69.1 to 11.3 ps at the pin (global-
       route estimate of the new nets); run signoff14's clocks check
   * - I42
     - Run signoff14's sign-off read hold in shift mode at -3.2 ps at FF
       and -1.6 ps at TT on two SE pins behind scan_en's port buffer
       (u_act_b.lane[1].u_lane.w_re_carry[11]_reg/SE), while func hold at
       FF read +7.1 ps. The ECO stage repairs hold on the func
       constraints with scan_en free, so scan_en's paths there carry the
       func budgets, not the shift mode's input delay, which counts from
       the clk_core register nearest the mean arrival (174.0 ps at FF)
       while the ACT_B tree clocks these registers at 197.7 ps.
     - high
     - The hold stage after the pin stage reads the routed database with
       each mode's own constraints and one corner's libraries at a time,
       parasitics first, as the sign-off run does, and puts BUFx2 delay
       cells at each hold endpoint under 7 ps (flow/scripts/eco_hold.tcl).
       With the constraints read ahead of the parasitics the port budgets
       counted from another register, and shift hold at FF read -13.4 ps
       with SS and FF loaded together and -17.2 ps with FF alone (scan_en
       counted from 160.0 ps), on the database that sign-off read at
       -3.2 ps; with the parasitics first and FF alone it read -3.16 ps.
     - trial modehold1 on signoff14's pin-stage database; run signoff16:
       nine cells at SE pins, shift hold at FF +6.7 ps in sign-off
   * - I43
     - The ECO stage's sessions (eco_clock_apply.tcl, eco.tcl,
       eco_apply.tcl) load SS and FF together and read the constraints
       before the parasitics, so their port budgets count from another
       reference register than the sign-off run's, and their slack on
       port paths differs from sign-off's.
     - low
     - Not changed: the stage's worst setup and func hold lay within
       0.1 ps of sign-off's in runs signoff10, signoff12 and signoff14
       (runs table), and the hold stage (row I42) reads port paths again,
       one corner at a time. A
       change moves the ECO stage's results and waits for a layout that
       can take it.
     - trial modehold1 (row I42); run signoff14's func hold at FF
       (+7.1 ps in the ECO stage and in sign-off)
