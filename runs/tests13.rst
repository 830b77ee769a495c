.. ---------------------------------------------------------------------------
.. tests13.rst  Bench runs of the PHASE and ORx stop mend
.. ---------------------------------------------------------------------------

======================================================
Run tests13: bench runs of the PHASE and ORx stop mend
======================================================

1 Defects
=========

Two defects were shown at the ports of ``dpd`` on the RTL of commit
1b5d03c, the RTL laid out in runs signoff12 and record12.

STATUS.PHASE read 4 (solve) for two clk_core cycles after 5 (coefficient
update) at the end of a loaded update and of a COEF_RANGE abort. The
sequencer stays in its solve state until the solver's done, and PHASE 5
was taken from the solver's updating flag, which is high only in the scan,
select and load steps. In the solver's finish step and the cycle after it
the flag is low, so PHASE fell back to 4 before 0.

After a CAP_TIMEOUT abort the clk_orx half of the ORx capture kept storing
into ``u_orx_a`` or ``u_orx_b``. The core returned to idle and sent nothing
to clk_orx, whose state machine leaves its store state only after the
256th sample, on a tag change, on a reset or on a new arm. Capture reads
were refused only while ``cap_run || tx_busy_q``, so a CAP_DATA read of an
ORx memory could meet a clk_orx write of the same word of the two-clock
macro.

2 Mend
======

Commit fe14f2a holds PHASE at 5 in ``u_ctrl`` from the first updating cycle
to the end of the update (``solve_shown_q``). It adds a stop toggle beside
the ORx arm toggle. The two move in turn, so the pair steps through a
two-bit Gray sequence, and each has a two-flop synchronizer on clk_orx.
The core sends the stop at the done and at any abort while armed. The
clk_orx half goes idle on the stop, stores nothing after it, and gives the
done one cycle later, and ``orx_busy_q`` refuses capture reads from the
arm until that done. The SDC bounds the stop synchronizer's input by one
clk_core period, as the arm's, and the crossing list of
``signoff/dpd.toml`` names the stop toggle.

3 Tests
=======

Commit a3fbd91 adds two tests to ``tb/dpd_tb.sv``, written from the Block
and Interface Specifications, with their case files from
``model/gen_cases.py``. Sign-off takes at most 12 bench runs, and
design.json had 12, so they run after orx_cases and solver_codes in the
same simulations (``+then=orx_stop``, ``+then=phase_end``). phase_end
sweeps a STATUS read against the end of identical short updates (seven
loads and four COEF_RANGE aborts), and orx_stop reads ``u_orx_b`` after two
CAP_TIMEOUT aborts and again after 650 more ORx samples
(Lauenburg-DPD Verification Plan, section 2).

``signoff run signoff/dpd.toml --only bench`` on a worktree of 1b5d03c with
the new bench, case files and design.json:

::

    FAIL  bench        15 of 17 items passed, 167 s
      fail run/test=orx_cases,then=orx_stop: BENCH FAIL  8 errors, after: ERROR
        166143.333 ns  cycle 187098  u_orx_b word 0 changed from 0ccd24abfb42161f
        to 0b2be66b0c2ee185 after the abort (stream stopped after 0 samples)
      fail run/test=solver_codes,then=phase_end: BENCH FAIL  6 errors, after: ERROR
        401233.333 ns  cycle 451839  load 6: STATUS.PHASE went from 5 to 4, read
        32350 cycles after edge E

Among the errors of those two runs were ``load: PHASE 4 32349 cycles after
edge E, 5 at 31986 cycles``, ``COEF_RANGE abort: PHASE 4 32043 cycles after
edge E, 5 at 31986 cycles``, ``128 words of u_orx_b changed after the
abort (stream stopped after 0 samples)`` and ``98 words of u_orx_b changed
after the abort (stream stopped after 60 samples)``. orx_cases and
solver_codes alone passed on that RTL.

On commit fe14f2a with the same bench (``--only lock,design,bench``, then
``--only mutants,coverage``):

==========================  ====================  ====================
Check                       1b5d03c, new bench    fe14f2a, new bench
==========================  ====================  ====================
lock, design                not run               3 of 3, 14 of 14
bench                       15 of 17              17 of 17
bench simulation            167 s wall            39.8 s (157 s wall)
update cycles (figure)      45,844                45,844
mutants, all                not run               30 of 30 (100%)
mutants, control            not run               15 of 20 (75%)
coverage, lines, branches   not run               99.73%, 99.54%
==========================  ====================  ====================

The bench ran beside the detailed routing of run signoff13, so its times
are those of a loaded machine. The five surviving control mutants are
listed in the Lauenburg-DPD Verification Plan, section 5. The gate-level
runs of the bench were not made here; they are part of run signoff13's
sign-off.
