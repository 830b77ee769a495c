.. ---------------------------------------------------------------------------
.. verification.rst  Lauenburg-DPD testbench and test plan
.. ---------------------------------------------------------------------------

==========================================
Lauenburg-DPD Verification Plan
==========================================

1 Testbench
===========

The top-level testbench ``dpd_tb`` (``tb/dpd_tb.sv``) drives ``dpd`` at its
ports only and checks it against the reference model (``model/dpd_model.py``).
It is written from the Lauenburg-DPD Block Specification and the Lauenburg-DPD
Interface Specification, not from the RTL. Sign-off builds it with Verilator
(``--binary --timing``) together with ``rtl/*.v`` and the macro models in
``sim/``, and runs it once per run in section 2 from the project root.
Sign-off takes at most 12 runs, so two tests run after another test in the
same simulation (``+then=NAME``). Each of them also runs alone with
``+test=NAME``.

The expected values come from ``model/gen_cases.py``, which imports the model
and writes one case file per run, ``tests/cases/RUN.mem``. A case file holds
the TX and ORx streams, the expected output of every TX sample under each
bank that can be live, the partner of every sample, the scheduled input
cycles, the banks written over APB and the model's result of every update
(status, lag, the 230 covariance entries, the solver vectors and the shadow
bank). The files are rebuilt with ``python3 model/gen_cases.py``, which takes
about 40 s. The generator picks each data seed by searching from a fixed
start for the update outcome that a run needs, so the files do not change
from one build to the next.

The checks listed in the following table run in every run.

=====================  ===================================================================
Check                  Rule
=====================  ===================================================================
TX outputs             Every ``tx_out_*`` sample equals the model output, in order, within
                       24 clk_core edges of the edge that sampled its input. A valid with
                       no sample in flight fails, so the valids are checked in every cycle.
Pairing                The bench forms pairs by the rule of block section 2.4 and compares
                       each pair with the model's ``pair_samples``.
Bank swap              The marked pair is the first pair issued at or after edge E+5. A
                       pair issued two or more cycles from that edge must use the old or
                       the new bank as its side of the edge says. Within one cycle either
                       bank is accepted, but both branches must switch at one pair.
APB                    Every access completes, and an access whose outcome the run knows
                       is checked for pslverr and read data. A refused read returns 0.
Interrupt              ``irq`` must stay low while its causes are masked or cleared, and
                       must follow IRQ after each update.
Watchdog               A run stops with BENCH FAIL after 2 ms of simulated time.
=====================  ===================================================================

The bench drives every input on a clock edge and samples every output on the
falling edge, and the three clocks never share an edge (clk_core edges fall
on even picoseconds, clk_orx and pclk edges on odd ones). Checks start only
once the resets have been released, so gate-level runs from random or
all-ones states are judged the same way. The last line of a run is
``BENCH PASS`` or ``BENCH FAIL`` with the error count.

For adaptation, TX sample k is presented on the first clk_core edge after
clk_orx edge k, so the TX and ORx sample indices stay locked. The workload
run is the exception. It presents a sample on each branch every four
clk_core cycles, because a stream locked to clk_orx at 4,070 ps would run
at only one sample every 4.583 cycles and would measure the bench's pace
rather than the block's throughput. Its ORx index follows the TX index up to
the sample that raises frame_trig and counts on from there, so the capture
holds the same ORx block as in a locked stream. The ORx stream
is the live output of the tagged branch through a third-order amplifier with
one memory tap and a complex gain, delayed by a fixed loop delay (37 samples
for branch A, 52 for branch B). DELAY is set so that the expected lag is 0.
After each update the bench reads the first ORx capture word to find where
the ORx block started, which gives the lag that the alignment must choose,
and the first and last TX capture words to confirm the marked pair.

2 Runs
======

The runs, with their plusargs and clocks, are listed in the following table.
Sign-off adds ``+period_ns=0.88888`` and ``+verilator+seed+1``. clk_core runs
at 888 ps in every run, and clk_orx at 4,070 ps and pclk at 10,000 ps unless
the table says otherwise.

=======================  =============================  =====================================================
Run                      Plusargs                       Content
=======================  =============================  =====================================================
workload                 ``+test=workload``             Both branches at one sample every four cycles,
                                                        paced by clk_core, for the whole of a branch B
                                                        update with 20 iterations, at the clocks of the
                                                        func mode. STATUS.PHASE is followed and
                                                        must show phases 1, 3, 4 and 5 in order. Each phase
                                                        gets the refusals of interface section 4
                                                        (shadow writes, COMMAND, capture, vector and
                                                        covariance reads, active bank reads), each judged
                                                        between two STATUS reads that show one phase.
update                   ``+test=update``               Branch A adapts at the radio rate with both branches
                                                        on. Status, lag, all 230 covariance entries, delta,
                                                        r, p, q and c, the shadow bank and COUNT are
                                                        checked, the covariance with both branches off and
                                                        no update. The next trigger swaps the bank and
                                                        starts a second update with the new bank live,
                                                        during whose build the first covariance is read.
resets_alone             ``+test=resets_alone``         rst_core_n for 40 ns with TX, a capture and an APB
                                                        write in flight, then a TX sample and an APB write
                                                        in the first cycle after it, and every reset value.
                                                        rst_orx_n for 20 ns during a capture (ORX_RESET), a
                                                        new capture on the next trigger, and rst_orx_n
                                                        outside a capture. presetn for 40 ns after COMMAND
                                                        at both parities of the access count, and during a
                                                        write, then an access in its first cycle. Last,
                                                        presetn with scan_mode = 1 and an access at the
                                                        second pclk edge after its release, which must be
                                                        served.
resets_together          ``+test=resets_together``      From a random start, all resets together at their
                         ``+verilator+rand+reset+2``    minimum length. rst_core_n in each pclk cycle of a
                                                        write, presetn in each pclk cycle of a COMMAND,
                                                        rst_orx_n in each of the first eight clk_orx cycles
                                                        after a trigger, at core edges E+1 to E+4 while the
                                                        capture is armed, and in every second clk_orx cycle
                                                        around the end of a capture, and rst_core_n across
                                                        the arm and the end of a capture. Each is followed
                                                        by a check that nothing was replayed or invented.
branch_gating            ``+test=branch_gating``        EN_A cleared in mid-traffic and set again, EN_A
                                                        cleared during a branch A update, and the cycle at
                                                        which an EN_A write takes effect, found with B's
                                                        coupling term, then A alone switched off one to four
                                                        cycles after a sample. COMMAND = SWAP_A against a
                                                        frame trigger, with the first trigger offset that
                                                        takes the swap found once with FORCE_ACT_A and once
                                                        with the ACT_A clock stopped; the second must come
                                                        two cycles later. Then a pending swap is A's only
                                                        ACT term, and the pulse that applies it is moved
                                                        until a second COMMAND is no longer refused, which
                                                        puts the fall of the term one, two and three edges
                                                        before that COMMAND. With the enable held for two
                                                        cycles, the first two COMMANDs must meet a pulse
                                                        one cycle after the running offset, and the third
                                                        only a pulse at the stopped offset. clk_orx at
                                                        4,440 ps and pclk at 10,656 ps, whole multiples of
                                                        clk_core.
pairing                  ``+test=pairing``              B one, two and three cycles late and early, in step,
                                                        four late (its own pair), with gaps, under banks with
                                                        every coupling term. Swaps at all five trigger
                                                        phases against five-cycle pairs. A branch A update
                                                        with B one to three cycles late and a non-identity
                                                        bank live. clk_orx at 4,440 ps.
orx_cases                ``+test=orx_cases``            TAG_CHANGE in the middle of a capture, ORX_RESET,
                                                        CAP_TIMEOUT with ORx silent (8,192 cycles), and a
                                                        branch B update with its own GAIN and DELAY, an idle
                                                        ORx cycle of the other tag among the skipped samples,
                                                        then its swap. A second branch B update, built in
                                                        B's other buffer (``u_cov_b0``), with A on a ring of
                                                        envelope 6924 (P2 = 0, so B's term 19 is zero), a
                                                        live bank whose two term 19 slots sum to 40000 and
                                                        THRESH all ones: the pruned term must not abort with
                                                        COEF_RANGE. B's first covariance is read during the
                                                        build, the new one, the vectors and the shadow bank
                                                        after it.
orx_stop, after          ``+then=orx_stop``             Two CAP_TIMEOUT aborts with tag B, the ORx stream
orx_cases                                               stopped after the tag and after 60 samples. All 128
                                                        words of ``u_orx_b`` are read after each abort
                                                        (a refused read is repeated), 650 more samples of
                                                        the same tag are sent, and the words are read
                                                        again. Any word that changes fails, and STATUS and
                                                        ``irq`` must show no new update.
apb_rules                ``+test=apb_rules``            Reset values, ``paddr[1:0]`` ignored, every read and
                                                        write register, writes of read-only registers, reads
                                                        of COMMAND, twelve unmapped addresses, bank slots past
                                                        N_TERMS, shadow writes and COMMAND with a swap
                                                        pending, the IRQ enables and write-1-to-clear bits
                                                        against the ``irq`` pin, refusals during a capture,
                                                        and the force bits with traffic. Last, transfers in
                                                        a row to registers and bank slots, with psel held
                                                        high into the next setup phase and with one idle
                                                        cycle between transfers, each checked for pslverr,
                                                        read data and 5 to 7 pclk. The same with rst_core_n
                                                        asserted, where the APB side refuses each transfer
                                                        in 2 pclk, then reset values read in a row.
first_update_random      ``+test=first_update_random``  From random registers and macro contents, a first
                         ``+verilator+rand+reset+2``    update with a bank written over APB live, then
                                                        rst_core_n in service and an update from the
                                                        identity bank.
blank_capture            ``+test=blank_capture``        Branch A sends 16 samples of the 256 captured pairs.
                                                        The model gives a regularized result, checked for
                                                        the ORx start that the capture shows. A second
                                                        capture without branch A aborts with DENOM before
                                                        the first iteration.
phase_sweep              ``+test=phase_sweep``          Four captures, TX moved two clk_core cycles and
                                                        clk_orx a quarter cycle further each time. The ORx
                                                        block slips by one sample over the sweep, the lag
                                                        follows it, and the covariance and bank stay the
                                                        same. THRESH is all ones, so the solve stops at once.
solver_codes             ``+test=solver_codes``         Updates that abort with DENOM, COEF_RANGE, BETA_RANGE
                                                        and ALPHA_RANGE. The shadow bank stays unchanged, no
                                                        swap is pending, and LAST_ITER, the covariance and
                                                        the vectors reached are checked.
phase_end, after         ``+then=phase_end``            Identical short updates (TX every 6 cycles, the
solver_codes                                            solve stopping before its first iteration), seven
                                                        loads from the identity bank and four COEF_RANGE
                                                        aborts. STATUS is read back to back through the
                                                        first update, then one read of each later update is
                                                        placed by the pclk edge at which the slave samples
                                                        psel, halving the gap to the end, and the last two
                                                        cycles before the end are read. PHASE must never
                                                        go back within an update, nor differ from an
                                                        earlier identical update at the same cycle.
=======================  =============================  =====================================================

The whole set took 39.8 s of simulation in sign-off's bench check (run
tests13 in the run records, on a loaded machine), against 19.2 s before
orx_stop and phase_end were added. The two COMMAND checks add about 5 us of
simulated time to branch_gating.

3 Figures
=========

The bench prints the figures in the following table wherever it measures
them.

================================  ========================================================  =======
Line                              Measurement                                               Limit
================================  ========================================================  =======
``FIGURE tx_cycles_per_sample``   Mean output spacing of each branch in the workload run,   4
                                  the larger of the two, from sample 200 to the load,
                                  with a sample presented every four cycles
``FIGURE tx_latency_cycles``      Largest latency seen, from the edge that samples          24
                                  ``tx_in_*_valid`` to the edge that raises
                                  ``tx_out_*_valid``
``FIGURE update_cycles``          clk_core cycles from edge E of the trigger to the rise    55,000
                                  of ``irq`` for the loaded bank, the longest in the run
================================  ========================================================  =======

The update figure includes the frame_trig synchronizer and the ``irq``
synchronizer, so it reads slightly above UPD_CYCLES, which must lie within
64 cycles below it.

4 Coverage
==========

The coverage of the specification is given in the following table.

====================================  ==========================================================
Section                               Runs
====================================  ==========================================================
Block 2.1 to 2.3, formats and terms   Every TX output, with banks over all 20 terms and term
                                      indices 20 and 31
Block 2.4, pairing and live path      pairing, branch_gating, and every run with traffic
Block 2.5, capture and covariance     update (all entries), every other update (subsets); both
                                      buffers of A (update) and of B (orx_cases)
Block 2.6, solver                     update (vectors), workload (20 iterations), solver_codes,
                                      orx_cases (a pruned term out of range)
Block 2.7, sequencer and codes        every update, orx_cases, orx_stop, solver_codes,
                                      phase_end, pairing
Block 3, resets                       resets_alone, resets_together, first_update_random
Interface 2 and 3, APB and registers  apb_rules, workload, and every run
Interface 3, PHASE                    workload, phase_end
Interface 4, requests that meet       workload, apb_rules, update, branch_gating, orx_cases,
                                      orx_stop
====================================  ==========================================================

The findings of the design review that a bench can show are covered as in
the following table.

=======  ===================================================================  ======================
Finding  Case                                                                 Run
=======  ===================================================================  ======================
R1       ORx block slipping by one sample against TX between captures         phase_sweep, and the
                                                                              lag of every update
R2       Solver c vector not taken from the live bank                         first_update_random,
                                                                              pairing
R3       One gain and delay for both branches                                 orx_cases, update
R4       Sign and double use of the loop delay                                update, orx_cases
R5       Covariance read with its region's clock stopped                      update
R6       Regions left unreset by closed clock gates                           section 5
R7       Handshakes replaying or inventing transfers on a reset of one side   resets_alone,
                                                                              resets_together
R8       Branch switched off with samples in flight                           branch_gating
R9       Scan enable held constant in shift                                   section 5
R10      Rank-deficient covariance and unguarded division                     blank_capture,
                                                                              solver_codes
=======  ===================================================================  ======================

The second review added four cases, covered as in the following table.

====  ===================================================================  ==============
Case  Content                                                              Run
====  ===================================================================  ==============
1     B valids one to three cycles off A, triggers at every phase          pairing
2     Tag change in the middle of an ORx capture                           orx_cases
3     EN cleared during an update of that branch                           branch_gating
4     A alone, EN cleared in the third cycle after a sample                branch_gating
====  ===================================================================  ==============

5 Not covered by the bench
==========================

The items in the following table are left to other checks.

=================================  ==========================================================
Item                               Reason
=================================  ==========================================================
R6, unknown state after reset      Verilator is two-state. The gate-level runs of sign-off
                                   start from random and all-ones states, and the four-state
                                   simulation from reset is a separate script.
R9, scan shift                     A timing and scan question, covered by the shift-mode
                                   timing run and the scan shift simulation.
Scan ports                         ``scan_en`` is held at 0. With every region gated only
                                   when it has nothing to do, clocking it anyway changes no
                                   port, so the SE pins are left to the scan shift
                                   simulation. ``scan_mode`` is 0 except for one presetn
                                   check in resets_alone.
Metastability                      Zero-delay simulation resolves every crossing at once.
                                   The sweeps only show that each cycle of a handshake is
                                   safe for the order of edges that the bench produces.
Whole capture memories             Only the first and last words are read back. A wrong
                                   word in between shows in the covariance.
r and p after an empty capture     The model leaves them undefined when DENOM comes before
                                   the first iteration, so only delta and c are compared.
Three control mutants              Of the five control mutants that survived sign-off's
                                   check on the RTL of run tests13, the two in the logic
                                   of ``hold_act_a_q`` and ``gate_act_a_q`` now fail
                                   branch_gating: the inverted reset condition of
                                   ``hold_act_a_q`` (ACT_A never stops) and
                                   ``hold_act_a_q != 2'b00`` stuck at 0 (ACT_A stops two
                                   edges sooner). The other three change no port in any
                                   of the twelve runs. ``kind == K_VEC`` stuck at 1 in
                                   ``use_vec_q`` and ``en_a_q || en_b_q || busy_a`` stuck
                                   at 1 in ``req_cov`` only clock SOLVE and COV in cycles
                                   where they are idle, and those enables drive nothing
                                   but their gates. Without its reset, ``sum_valid``
                                   still empties within five edges, since its input is
                                   reset, and the stray lane sums it leaves are replaced
                                   at the start of every pass.
=================================  ==========================================================

6 Readings of the specification
===============================

Where the specification leaves a choice, the bench takes the readings in the
following table.

=======================================  ===============================================================
Point                                    Reading
=======================================  ===============================================================
Undefined register bits                  Compared only in the reset values, which give whole words. A
                                         read-back after a write is masked to the listed fields, and
                                         a bank slot's term word to bits 4:0.
LAST_LAG and LAST_BRANCH                 Checked after a loaded bank only. Their values after an
                                         abort (interface section 3) are not checked. LAST_ITER is
                                         also checked after a solver abort (block section 2.6).
Swap with the branch on and idle         The swap waits for the next pair. Runs that need it at once
                                         switch the branch off first.
Covariance read during a build           Performed, returning the last completed build.
presetn in scan_mode                     The synchronizer follows the pin, so the APB side
                                         is out of reset at the release and serves an access
                                         whose setup phase is at the second pclk edge after
                                         it.
Covariance read during the coefficient   Either outcome is accepted, although interface section 4
update                                   refuses the target branch's read in that phase.
ORx arm latency                          Not specified. The bench finds the ORx start from the
                                         capture and computes the lag from it.
=======================================  ===============================================================

7 Checks shown to fail
======================

The checks added for the workload pace and for APB transfers in a row were
each run once on a bad input, made as a copy outside the repository. The
bad inputs and the lines seen are listed in the following table. Each run
ended with BENCH FAIL.

=========  ===============================================  ===================================================
Run        Bad input                                        Lines seen
=========  ===============================================  ===================================================
workload   TX presented every five cycles                   ``throughput 5.000 cycles per sample, limit 4``
workload   ORx index not following TX up to the trigger     ``update 0: LAST_CODE 1, expected 0``
apb_rules  ``dpd_apb`` held in its done state while         ``psel held high, transfer 1 (read of 010) got no
           apb_psel is high                                 pready in 400 cycles``
apb_rules  a read of LAMBDA expecting one more, and an      ``read data c3c33333, expected c3c33334``,
           unmapped read expecting pslverr 0                ``read of 034: pslverr 1, expected 0``
=========  ===============================================  ===================================================

With the held done state, every apb_rules check before the transfers in a
row still passed, so only those transfers show a slave that needs apb_psel
to fall between accesses.

The COMMAND check of branch_gating was run on the mutant whose
``hold_act_a_q`` reset condition is inverted, which keeps the ACT_A clock
running. It ended with BENCH FAIL and the line ``COMMAND with ACT_A stopped
counts as first from offset 13, expected 15``, and passed unmutated with
offsets 13 and 15.

The check of a COMMAND after the ACT_A term falls was run on the mutant
with ``hold_act_a_q != 2'b00`` stuck at 0, which stops the ACT_A clock two
edges sooner. It ended with BENCH FAIL and the lines ``COMMAND at edge 1
after the ACT_A term fell missed the pulse at offset 14, expected to meet it
as with ACT_A running`` and the same for edge 2. Unmutated it passed, with
the second COMMAND refused from pulse offset 9. Sign-off's mutant check then
caught 17 of its 20 control mutants (85%).

The tests orx_stop and phase_end were run on the RTL before the mend of the
ORx stop and of PHASE at the end of an update (run tests13). Each failed
there and passed on the mended RTL, while every other run passed on both.
The lines seen are listed in the following table.

=========  ===============================================  ===================================================
Test       RTL                                              Lines seen
=========  ===============================================  ===================================================
phase_end  PHASE from the solver's updating flag alone      ``load 6: STATUS.PHASE went from 5 to 4, read 32350
                                                            cycles after edge E``, ``COEF_RANGE abort: PHASE 4
                                                            32043 cycles after edge E, 5 at 31986 cycles``
orx_stop   no stop from the core to the clk_orx half        ``128 words of u_orx_b changed after the abort
                                                            (stream stopped after 0 samples)``, ``98 words of
                                                            u_orx_b changed after the abort (stream stopped
                                                            after 60 samples)``
=========  ===============================================  ===================================================
