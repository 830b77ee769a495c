.. ---------------------------------------------------------------------------
.. spec.rst  Lauenburg-DPD block specification
.. ---------------------------------------------------------------------------

===========================================
Lauenburg-DPD Block Specification
===========================================

1 Design
========

Lauenburg-DPD is the dual-branch digital predistortion engine of an 8T8R
transceiver. One instance serves one cross-polarized antenna pair, and the
chip carries four. Branch A and branch B each run a live actuator on their TX
stream at up to one sample every four clk_core cycles. A slower adaptation
path captures 256 samples of both TX streams and of the observation receiver
(ORx), builds the covariance of the candidate basis for one branch, solves it
by conjugate gradients, ranks the terms and loads a shadow coefficient bank.
The actuator swaps the bank in at the next frame boundary.

The block is implemented flat in ASAP7 as one level, ``dpd``, with top module
``dpd``, at 1.125 GHz. Every instance, region and port name below is used by
the sign-off limits and must not change.

All arithmetic below is on two's complement integers. ``x >>> s`` is an
arithmetic right shift (rounding toward minus infinity), ``rnd(x, s)`` is
``(x + 2^(s-1)) >>> s``, and ``satN(x)`` clamps ``x`` to the signed N-bit
range. Unless a saturation is named, no intermediate result can overflow at
the widths given, and implementations must keep every bit of a sum or product
up to the named shift.

2 Function
==========

2.1 Sample formats
------------------

A TX or ORx sample is a 32-bit word with I in bits 15:0 and Q in bits 31:16,
each a signed 16-bit fraction (Q1.15). Complex products below are written for
``a = ar + j*ai`` and ``b = br + j*bi``.

The fixed-point formats are listed in the following table.

===========================  =====  =======  ======================================
Quantity                     Bits   Format   Definition
===========================  =====  =======  ======================================
x, yo (sample parts)         16     Q1.15    port data
e (envelope)                 16 u   Q1.15    isqrt(xr^2 + xi^2), floor
P_k (basis polynomial)       18     Q3.15    section 2.2
c (bank coefficient)         16     Q2.14    identity = 16384
phi (basis term parts)       18     Q3.15    sat18(rnd(x * P, 15))
eps (error parts)            18     Q3.15    section 2.5
R, b (covariance entries)    48     Q18.30   wrapped sums, section 2.5
A, bv (solver matrix, rhs)   32     Q8.24    R and b scaled by 2^-6, section 2.6
delta, r, p, q, c (vectors)  32     Q8.24    section 2.6
G (ORx gain parts)           16     Q2.14    register GAIN_A, GAIN_B
===========================  =====  =======  ======================================

2.2 Envelope and polynomials
----------------------------

The envelope of a sample is ``e = floor(sqrt(xr*xr + xi*xi))``, an unsigned
16-bit value (the largest is 46340). The orthogonalized polynomials are the
monic shifted Legendre polynomials in ``u = e / 2^15``, with these integer
steps:

::

    e2 = (e * e) >>> 15                 17 bits unsigned
    e3 = (e2 * e) >>> 15                17 bits unsigned
    P0 = 32768
    P1 = e - 16384
    P2 = e2 - e + 5461
    P3 = e3 - ((49152 * e2) >>> 15) + ((19661 * e) >>> 15) - 1638

Every P_k fits 18 signed bits for every 16-bit input, so no saturation is
applied. An envelope of zero (a missing or cleared sample) gives
``P1 = -16384``, ``P2 = 5461`` and ``P3 = -1638``.

2.3 Candidate terms
-------------------

A branch has 20 candidate terms ``x(n-m) * P_k(env)``, indexed as in the
following table. ``e`` is the branch's own envelope and ``ep`` the partner
branch's envelope of the same pair (section 2.4).

=========  ========  =====  ===========  ======
Index      Family    Tap m  Envelope     Order k
=========  ========  =====  ===========  ======
0 to 11    aligned   t/4    e(n-m)       t mod 4
12, 13     lagging   0      e(n-1)       1, 2
14, 15     leading   1      e(n)         1, 2
16, 17     coupling  0      ep(n)        1, 2
18, 19     coupling  1      ep(n-1)      1, 2
20 to 31   none      -      -            term is zero
=========  ========  =====  ===========  ======

2.4 Input pairing and the live path
-----------------------------------

The two TX inputs have independent valids. Samples are formed into A/B pairs
once, at the input, and whole pairs feed the live basis, both actuators and
the capture, so the live and the regenerated coupling terms always use the
same partner sample.

A pair opens at the clk_core edge that samples its first valid while no
pair is open. It takes the samples whose valids are sampled at that edge and
at the three edges after it, and it is issued at the fourth edge after the
opening edge. A sample whose valid is sampled at a later edge opens the next
pair. A branch whose EN bit is 0 contributes no sample (its valid is
ignored). A member that is missing from a pair is taken as zero (sample 0,
envelope 0) for the partner's coupling terms and for the capture.

Each branch must keep its samples at least four cycles apart. Under that
rule every pair holds at most one sample of each branch, and pairs are issued
at least four cycles apart. When both branches run at the same rate with
their valids less than four cycles apart, every pair is full. An update is
exact only for full pairs or a disabled partner. With incomplete pairs the
capture stores a zero where the live tap memory skips the pair, so the
rebuilt taps x(n-1), e(n-1) and ep(n-1) can differ from the live ones.

An actuator advances its tap memory (``x(n-1)``, ``x(n-2)``, ``e(n-1)``,
``e(n-2)``, ``ep(n-1)``) on every pair that holds a sample of its branch, and
produces exactly one output sample for it, in order. The output is

::

    v_s = sat18(rnd(c_s * P_s, 15))         c_s complex, P_s real, Q4.14
    w_s = v_s * x(n - m_s)                  complex product, kept whole
    y   = sat16(rnd(sum over slots s of w_s, 14))

for the N_TERMS slots of the active bank, where slot s names candidate term
index t_s and P_s is that term's polynomial (section 2.3). With the reset
bank (slot 0 holds term 0 with c = 16384 + j0, every other slot term 0 with
c = 0) the output equals the input.

The TX latency, counted in clk_core edges from the edge that samples
``tx_in_*_valid`` high to the edge that raises ``tx_out_*_valid`` for that
sample, is at most 24, including up to three cycles of pair wait. Each
branch's throughput is one sample every four cycles.

When EN_A goes to 0, samples already accepted on branch A drain to the
output, the branch then stops, and tx_out_a_valid stays low. When EN_A goes
back to 1 the tap memory is cleared (every tap zero) before the first new
sample. Branch B behaves alike.

2.5 Capture, alignment and covariance
-------------------------------------

An update adapts one branch, the target, which is the branch named by the
ORx tag. It starts on a frame trigger (section 2.7) and runs these phases in
order: capture, alignment, build, solve, coefficient update.

**Capture.** The TX capture stores 256 consecutive pairs, starting with the
marked pair of the trigger (section 2.7), in ``u_txref_a`` (branch A member)
and ``u_txref_b`` (branch B member) at the same index n. The ORx capture is
armed and stopped through a toggle handshake (section 3). In clk_orx it waits
for the first sample with orx_valid high and latches orx_branch as the tag.
That sample is not stored. It then skips the next D valid samples (D from
DELAY for the tagged branch, 0 to 511) and stores the 256 valid samples after
them into ``u_orx_a`` or ``u_orx_b`` by the tag. orx_branch is compared with
the tag on every valid sample from the latch to the last stored one; a
mismatch aborts the update with code TAG_CHANGE. Two samples are packed in one
64-bit word, the even index in bits 31:0.

**Alignment.** With x the target branch's TX block and yo its ORx block, for
each lag L in -2 to +2

::

    C_L = sum for n = 2 to 253 of conj(x(n)) * yo(n + L)     48-bit complex
    M_L = |Re C_L| + |Im C_L|

The chosen lag is the L with the largest M_L, ties going to the earlier L in
the order 0, -1, +1, -2, +2.

**Terms and error.** For n in 2 to 253 the term former regenerates the 20
candidate terms ``phi_t(n) = sat18(rnd(x(n-m) * P_k(env), 15))`` from the TX
blocks (the partner branch's block gives ep), and the error

::

    g   = G * yo(n + L)                       complex, G of the target branch
    eps = sat18(rnd(g, 14) - x(n))            each part

**Covariance.** Over the same 252 samples the lanes form

::

    R(i,j) = sum of conj(phi_i(n)) * phi_j(n)    for 0 <= i <= j < 20
    b(i)   = sum of conj(phi_i(n)) * eps(n)      for 0 <= i < 20

in 48-bit accumulators that wrap. R(j,i) is conj(R(i,j)). Entry numbers are
``idx(i,j) = 20*i - i*(i-1)/2 + (j - i)`` for R (0 to 209) and ``210 + i``
for b. Entry k is written to word k of the target branch's covariance
buffer, with Re in bits 47:0, Im in bits 95:48 and bits 127:96 zero. Each
branch has two buffers (``u_cov_a0``/``u_cov_a1``, ``u_cov_b0``/``u_cov_b1``).
A build writes the buffer that the branch's last solve did not use. The
buffer of the branch's last completed build is its current covariance, so
the current buffer stays readable over APB while the other one is built.

2.6 Solver
----------

The solver works on Q8.24 vectors of 20 complex words. The matrix and the
right-hand side are R and b scaled by the same factor 2^-6 (Q18.30 read as
Q8.24 after a shift of 6), which leaves the solution unchanged and puts the
vectors of a signal between about -20 and -6 dBFS high enough in the 32-bit
words for the dot products to keep their precision.

::

    A(i,j) = sat32(R(i,j) >>> 6)              each part, i < j
    A(j,i) = Re A(i,j) - j*sat32(-Im A(i,j))   i < j, conjugate after the shift
    A(i,i) = sat32((Re R(i,i) >>> 6) + LAMBDA) + j0
    bv(i)  = sat32(b(i) >>> 6)                each part

    dot(u, v) = (sum over i of ur*vr + ui*vi) >>> 24     exact sum, 64-bit result

At the start of the solve the active bank of the target branch is copied into
the c vector of that branch in ``u_vec_1``:
``c(t) = sum over slots s with t_s = t of (c_s <<< 10)``, zero for a term that
no slot names. The conjugate-gradient loop then runs from delta = 0:

::

    r = bv ; p = bv ; rho = dot(r, r) ; iter = 0
    while iter < 20 and rho > THRESH:
        s     = max(0, msb(OR over i of mag(pr(i)) | mag(pi(i))) - 16)
        ps(i) = p(i) >>> s                            each part, fits 18 bits
        q(i)  = sat32((sum over j of A(i,j) * ps(j)) >>> (24 - s))
        sigma = dot(p, q)
        if sigma <= 0:          abort DENOM
        alpha = floor(rho * 2^24 / sigma)
        if alpha >= 2^31:       abort ALPHA_RANGE
        delta(i) = sat32(delta(i) + ((alpha * p(i)) >>> 24))
        r(i)     = sat32(r(i) - ((alpha * q(i)) >>> 24))
        rho_new  = dot(r, r)
        beta  = floor(rho_new * 2^24 / rho)
        if beta >= 2^31:        abort BETA_RANGE
        p(i)  = sat32(r(i) + ((beta * p(i)) >>> 24))
        rho   = rho_new ; iter = iter + 1

``mag(v)`` is v for v >= 0 and ``~v`` otherwise, ``msb(0)`` is -1, and LAMBDA
and THRESH are the zero-extended registers. If D(t) (below) is zero for every
term, the capture held no signal of the target branch, and the update aborts
with DENOM before the first iteration. This abort comes after delta has been
cleared and the bank copied into c, and r, p and q are left as they were.
After an abort LAST_ITER gives the iterations completed, and the vector memories keep the values reached. Products of real scalars with complex vectors
apply to each part.

**Coefficient update and pruning.** For every term
``cn(t) = c(t) - (delta(t) >>> MU)`` and ``c16(t) = rnd(cn(t), 10)`` (each
part). The c vector in ``u_vec_1`` keeps the copied bank. The term energy is ``E(t) = (c16r^2 + c16i^2) * D(t)`` with
``D(t) = sat32(Re R(t,t) >>> 14)``. The N_TERMS terms of largest E are kept,
ties going to the lower index, and written in ascending index order to shadow
slots 0 to N_TERMS-1 of the target branch. A kept term whose c16 part lies
outside -32768 to 32767 aborts the update with COEF_RANGE. An abort leaves
the shadow bank unchanged and sets no pending swap.

2.7 Sequencer
-------------

The synchronized frame trigger gives one pulse per rising edge of
frame_trig. With E the clk_core edge at which the first synchronizer stage
samples frame_trig high, the pulse is the cycle after edge E+2, and the pulse
marks the first pair issued at or after edge E+5. On each pulse the sequencer first marks every pending swap for
application, then starts an update if ADAPT is 1 and no update is running.
A pulse during an update starts nothing. GAIN, DELAY, LAMBDA, THRESH and MU
are sampled when the update starts, so later writes apply to the next update.

A swap copies the shadow bank into the active bank, and the shadow bank keeps
its contents. The actuator applies it at the marked
pair, ahead of every sample of that pair, whether or not the pair holds a
sample of its branch. A branch that is disabled applies it once its pipeline
has drained, unless a marked pair arrives first. Every sample of the branch in a pair issued before the marked pair uses
the old bank, and every later one the new bank. A successful update sets the branch's swap pending,
raises IRQ.DONE, and records its status. An abort sets IRQ.ABORT and records
its status with the abort's code, and the sequencer waits for the next pulse.
The status fields are given in the Lauenburg-DPD Interface Specification,
section 3.

The update phases and their cycle budget are given in the following table.
The limit, from the frame_trig edge to the loaded shadow bank, is 55,000
clk_core cycles.

=======================================  ========
Phase                                    Cycles
=======================================  ========
Capture (256 samples, D up to 511)       3,600
Alignment, 5 lags on 2 lanes             792
Build, 230 entries on 2 lanes            30,360
Solve, 20 iterations                     12,000
Coefficient update, ranking, bank load   600
Total                                    47,352
=======================================  ========

The TX and ORx captures must both finish within 8,192 clk_core cycles of
edge E+4, at which the captures are started, or the update aborts with
CAP_TIMEOUT. The limit covers 256 samples at the radio rate after the longest
loop delay (about 3,600 cycles), and it ends an update whose TX or ORx stream
has stopped.

The status codes are listed in the following table.

====  ============  =====================================================
Code  Name          Cause
====  ============  =====================================================
0     OK            shadow bank loaded
1     DENOM         sigma <= 0 in an iteration, or no signal in the capture
2     ALPHA_RANGE   alpha >= 2^31
3     BETA_RANGE    beta >= 2^31
4     COEF_RANGE    a kept coefficient outside the 16-bit range
5     ORX_RESET     rst_orx_n asserted before the ORx capture was done
6     TAG_CHANGE    orx_branch changed during the ORx capture
7     CAP_TIMEOUT   TX or ORx capture not done within 8,192 cycles
====  ============  =====================================================

3 Clocks, modes and resets
==========================

The clocks are listed in the following table.

==========  ==========  =====================================  ====================================
Clock       Period      Source                                 Domain
==========  ==========  =====================================  ====================================
clk_core    0.88888 ns  chip PLL divider, north edge centre    everything not listed below
clk_orx     4.069 ns    ORx converter, asynchronous            ORx port registers, ORx macro writes
pclk        10 ns       APB fabric, asynchronous               APB slave
==========  ==========  =====================================  ====================================

The ``func`` mode has the three clocks, scan_mode = 0 and scan_en = 0. The
``shift`` mode clocks every domain at 10 ns with scan_mode = 1 and leaves
scan_en free with an input delay. Crossings pass only through the ORx
two-clock macros, the toggle handshakes (APB request and acknowledge, ORx arm,
stop and done) with their held address, data and parameters, and two-flop
synchronizers (frame_trig, levels such as irq).

In the ORx handshake the core drives an arm toggle and a stop toggle, which
move in turn and each reach clk_orx through a two-flop synchronizer of its
own. A capture is wanted while the two toggles differ. The core sends the
stop when it stops waiting for the capture, which is at the done (a tag
change included) and at any abort while the capture is armed. The clk_orx
half goes idle on the stop and stores no sample after it. Its done toggle
takes the opposite of the arm value on an arm, and the arm value once the
last word is in the memory, at a tag change or one cycle after a stop. The
done toggle returns through a two-flop synchronizer on clk_core, with the
tag and the tag error held.

Each domain has an asynchronous active-low reset, synchronized in its own
domain and also, through a reset synchronizer, in every domain with which it
shares a handshake. Every other flip-flop has a synchronous reset or none.
In scan_mode the reset synchronizer outputs follow the reset pins.

The effect of each reset alone and its minimum length are given in the
following table.

===========  ========  =============================================================
Reset        Minimum   Effect of this reset alone
===========  ========  =============================================================
rst_core_n   40 ns     Core logic, banks (identity), sequencer and registers reset.
                       TX samples are dropped and tx_out valids are low. A running
                       update is abandoned. The clk_orx side clears its half of the
                       ORx handshake and stops a capture. The pclk side
                       clears its half of the APB handshake and answers every
                       access with pslverr = 1 until it has seen the core reset
                       released.
rst_orx_n    20 ns     ORx capture logic resets and ORx samples are dropped. The
                       core keeps its arm and stop toggles, which only
                       rst_core_n clears, and ends its wait for the done. After
                       its reset the clk_orx half takes an equal pair of
                       toggles as a stop and a differing pair as an arm. If
                       rst_orx_n is asserted in the capture phase (the arm
                       included) before the ORx capture has reported its last
                       sample to the core, the update aborts with ORX_RESET. A
                       later assertion leaves the update running.
presetn      40 ns     APB slave resets. The core clears its half of the APB
                       handshake, and a core access in progress completes with no
                       answer. Accesses just after the release are refused as
                       given in the Lauenburg-DPD Interface Specification,
                       section 2.
===========  ========  =============================================================

4 Registers
===========

The ports and the register map are given in the Lauenburg-DPD Interface
Specification, which is part of this specification.

5 Clock tree and gating
=======================

clk_core enters at the centre of the north edge. A trunk runs straight down
the pinless gap between the two covariance macro pairs to one junction 6 um
below the covariance row (about x = 127 um, y = 81 um in core coordinates). Six
branches leave the junction, one to each of the five regional clock gates and
one to the ungated CTRL region. The branches are delay-matched to the longest,
and the CTRL branch carries a delay equal to that of a gate, so every regional
tree starts from the same arrival. Below each gate the regional tree is built
by clock tree synthesis. Every clk_core clock tree cell is SLVT, the
trunk, the gates and the delay cells included, and the clk_orx and pclk
trees are LVT.

5.1 Regions
-----------

The clock regions and their contents are listed in the following table.

======  ============  =====================================================
Region  Gate          Contents
======  ============  =====================================================
ACT_A   u_cg_act_a    ``u_act_a`` with bank A, its tap memory and the
                      tx_out_a registers
ACT_B   u_cg_act_b    ``u_act_b`` with bank B, its tap memory and the
                      tx_out_b registers
COV     u_cg_cov      ``u_basis_live``, ``u_basis_regen``, ``u_cov``,
                      ``u_cov_a0``, ``u_cov_a1``, ``u_cov_b0``, ``u_cov_b1``
SOLVE   u_cg_solve    ``u_solver``, ``u_vec_0``, ``u_vec_1``
CAP     u_cg_cap      ``u_capture``, ``u_txref_a``, ``u_txref_b``, read
                      ports of ``u_orx_a`` and ``u_orx_b``
CTRL    none          tx_in port registers, ``u_pair``, ``u_ctrl`` with the
                      registers and sequencer, clk_core synchronizers and
                      reset synchronizers, gate enable registers
======  ============  =====================================================

CTRL holds at most 15% of the clk_core flip-flops, so at least 85% sit behind
a regional gate. clk_orx clocks the ORx port registers, ``u_orx_capture`` and
the write ports of ``u_orx_a`` and ``u_orx_b``. pclk clocks ``u_apb``.

5.2 Gate enables
----------------

Each gate is driven by one enable flip-flop in CTRL. The flip-flop is reset to
1, is placed beside its gate and drives the gate's enable pin with no logic
after it. Because every enable resets to 1, all regions are clocked while
rst_core_n is asserted and every synchronous reset takes effect. Each
enable is 1 in the cycle after its term in the following table is true and
stays 1 for two more cycles after the term falls, which gives a unit the
two edges that it takes after its done pulse. The terms are given in the
following table.

======  ===================================================================
Region  Enable
======  ===================================================================
ACT_A   EN_A or busy_A or (update of branch A in the solve or coefficient
        update phase) or swap pending for A or APB access to bank A or
        FORCE_ACT_A
ACT_B   EN_B or busy_B or (update of branch B in the solve or coefficient
        update phase) or swap pending for B or APB access to bank B or
        FORCE_ACT_B
COV     EN_A or EN_B or busy_A or busy_B or update running or APB
        covariance access or FORCE_COV
SOLVE   solve or coefficient update phase or APB vector access or
        FORCE_SOLVE
CAP     capture, alignment or build phase or APB capture access or
        FORCE_CAP
======  ===================================================================

busy_A is high while a counter is nonzero. Each accepted sample of branch A
restarts the counter at 31, and it counts down by one every cycle. The 31
cycles cover the whole path from the TX input register to the tx_out
register, which is at most 24 cycles (section 2.4), so a disabled branch
drains before its clock stops and the live basis in COV keeps its clock
until both branches have drained. busy_B is alike. An APB access term is
held from the request until the read data is registered in CTRL.

The ACT term for the solve and coefficient update phases keeps the target
branch's bank clocked for the copy into c and for the shadow load, and the
swap pending term keeps it clocked until the swap is applied, even when its
EN bit is 0. u_ctrl raises an enable at least two cycles before it sends a
start pulse into that region.

5.3 Enable path
---------------

The enable flip-flop is clocked at a CTRL leaf, late in the tree, while its
gate samples the enable at the end of a branch, early in the tree. The
budget at the slow corner with the 5% derate is derived in the following
table. The leaf arrival is taken at 345 ps, close to the insertion limit, and
the gate's clock pin at about 85 ps (pin to junction and branch, SLVT, as
the tree stage of run shared1 placed it).

==============================================  ========
Item                                            ps
==============================================  ========
Clock period                                    888.9
Launch leaf, late (345 x 1.05)                  362.3
Gate clock pin, early (85 x 0.95)               80.8
Shift from launch to gate (362.3 - 80.8)        281.5
Setup uncertainty                               25.0
ICGx2 (SLVT) enable setup at SS                 51.0
Left for clock-to-output and wire               531.4
==============================================  ========

The enable path therefore has about 531 ps for the flip-flop and its wire,
which is why no logic may follow the flip-flop.

5.4 Insertion and skew
----------------------

Insertion and skew are taken from the routed database with extracted
parasitics at the slow corner, without the 5% derate, which the timing checks
apply to every path. Insertion is budgeted in the following table
against the specification's limit of 350 ps.

==============================================  ========
Segment                                         ps
==============================================  ========
Pin to junction, 84 um on M5 and above          65
Matched branch to the gate                      50
Regional gate                                   35
Regional tree, held to 165 +/- 10 ps            175
Total                                           325
Total with the 5% late derate (325 x 1.05)      341
==============================================  ========

Skew is the spread of arrival over every sink of clk_core, flip-flops and
macro clock pins together, in gated and ungated regions alike. Its limit of
80 ps is split as in the following table.

==============================================  ========
Share                                           ps
==============================================  ========
Branch matching at the gates                    10
Between regional trees                          20
Early clock at the macro clock pins             25
Reserve for variation on the uncommon path      12
Total                                           67
Margin                                          13
==============================================  ========

The macro clock pins are taken off the tree before clock tree synthesis and
hung on the register tree after it, about 25 ps ahead of the flip-flops,
which eases the macros' input hold of about 50 ps. The TX port registers
(tx_in in CTRL, tx_out in ACT_A and ACT_B) are placed so that their clock
arrives within 30 ps of the mean arrival, which the port budgets count from.

clk_orx has its own tree with the same limits (insertion 350 ps, skew
80 ps). Its sinks are the ORx port registers near the pins at the west end
of the south edge and the write ports of the ORx macros at the north-west,
about 150 um by 40 um. pclk has its own tree and no limit beyond the
sign-off slew.

5.5 Per-region clock table
--------------------------

The hand-off carries a clock table, produced from the routed database by the
project's own script. It has one row for each regional gate, one for CTRL
and one for clk_orx, with the columns listed in the following table. Its
figures are measured, and the limits of section 5.4 and section 7 are judged
on them.

=====================  ====================================================
Column                 Content
=====================  ====================================================
Region                 ACT_A, ACT_B, COV, SOLVE, CAP, CTRL, clk_orx
Gate                   gate instance and its location (x, y in um)
Gate arrival           clock arrival at the gate's clock pin, ps
Insertion              earliest and latest sink arrival, ps
Skew                   spread within the region, ps
Flip-flops             clock sinks, with the share of all clk_core
                       flip-flops
=====================  ====================================================

A last row gives the skew over all clk_core sinks and the gated share of
clk_core flip-flops.

6 Floorplan
===========

6.1 Outline and area
--------------------

The core is a 3:2 rectangle, long side east-west, at a starting utilization
of 56% (cells, taps and macros over the core area). Its size was derived
from the area that synthesis measured in run area4, given in the following
table, and is fixed in the flow's settings, so that a later synthesis does
not move the die.

==========================================  =======  ========  ========
Item                                        Count    um2 each  um2
==========================================  =======  ========  ========
Standard cells, flip-flops at scan size     127,974            16,569.6
fakeram_256x128, 16.72 x 84.0 um            4        1,404.5   5,618.0
fakeram7_128x64, 16.72 x 21.6 um            2        361.2     722.3
fakeregfile_128x64, 8.36 x 33.6 um          2        280.9     561.8
fakeregfile_64x64, 8.36 x 28.0 um           2        234.1     468.2
Tap cells (estimate)                                           129.4
Total                                                          24,069.2
==========================================  =======  ========  ========

At 56% this needs 42,981 um2 of core. At 3:2 that is 253.9 um by 169.2 um,
and rounded up to the 0.054 um site in x and to 2.16 um in y (the least
common step of the 0.27 um rows and the 0.048 um M4 tracks that the macro
pins use) the core is 253.962 um by 170.640 um. With a 2.16 um margin the
die is 258.282 um by 174.960 um (45,189 um2). After the scan swap, with
the taps as inserted, the floorplan holds 24,122.0 um2, or 55.66%.

The 127,974 cells are set by the function. Of the cells that synthesis
maps, 35% form the 53 products (twelve in each actuator, six in each basis
copy, eight in the term former, eight in the lanes and the solver's 32-bit
product), 16% the adders, 12% are flip-flops and 31% other logic (run
area4's unit report). One 16-bit product synthesized alone takes 1,051
cells, 124 of them flip-flops, and 138.9 um2. The plan estimated 9,100
flip-flops and 41,000 other cells with about 400 cells a product, and the
placed count stays far above the specification's 50,000.

6.2 Bands and macros
--------------------

The core is split into two bands. The north band, 84 um high (the height of
a covariance macro), holds the adaptation datapath: the capture macros, the
regenerating basis, the covariance lanes and macros, and the solver with its
vector macros. The south band, 86.6 um high, holds the live path from the
TX inputs to the actuators, the live basis and control.

The fakeram and fakeregfile signal pins all lie on one side edge, on M4 (the
west edge in R0). The four covariance macros stand in two facing pairs along
the north edge (``u_cov_a0`` MY with ``u_cov_a1`` R0, ``u_cov_b0`` MY with
``u_cov_b1`` R0). Each pair shares a 20 um channel that carries the lane
buses and the hold buffers of the macro inputs, and the trunk runs in the
14 um pinless gap between the pairs. The vector macros stand flush with the
east edge in R0, with their pins facing the solver. Their 28 um height is no
whole number of M4 tracks, so ``u_vec_0`` stands one track short of the
north edge and ``u_vec_1`` one track below it, with their pins on tracks.

The capture macros stand at the north-west corner, west of the covariance
row, because the regenerating basis and the lanes read them. The TX
reference pair is flush with the north edge (``u_txref_a`` MY at the west
edge, ``u_txref_b`` R0), and the ORx pair stands under it (``u_orx_a`` MY,
flush with the west edge, ``u_orx_b`` R0 under ``u_txref_b``). All four
face one channel, 14 um wide between the TX reference macros and 22.4 um
between the ORx macros, where the capture logic sits. ``u_orx_a`` is
flush with the west edge and not under the east edge of ``u_txref_a``,
since the 6.2 um of rows that this would leave beside it (8.36 um less the
halo) get no rail vias.

The actuators take the south band between the TX windows of the west and
east edges. The split windows draw branch A to the north and east of
branch B, though the two still share the pair unit and the shadow banks
beside the junction.

Macros are placed only in R0, MY, MX or R180, on the placement grid, flush
with the core edge where they meet it, and abutted or at least 14 um apart,
because rows under 14 um get no taps.

6.3 Pins
--------

The pin edges are listed in the following table, with positions from the
core's lower left corner. Pins on the west and east edges are on M4, and
pins on the north and south edges on M5. Each TX window is split at its
middle, branch A taking the upper half, so that the placer draws each
actuator toward its own half from TX in to TX out.

=====  ==================================================  ====================
Edge   Ports                                               Position
=====  ==================================================  ====================
West   tx_in_a_data, tx_in_a_valid                         y = 53 to 70 um
West   tx_in_b_data, tx_in_b_valid                         y = 36 to 53 um
East   tx_out_a_data, tx_out_a_valid                       y = 24 to 44 um
East   tx_out_b_data, tx_out_b_valid                       y = 4 to 24 um
North  clk_core                                            centre, x = 127 um
South  clk_orx, orx_data, orx_valid, orx_branch            x = 4 to 40 um
South  pclk, apb ports, irq, presetn, rst_core_n,          x = 42 to 252 um
       rst_orx_n, frame_trig, scan ports
=====  ==================================================  ====================

6.4 Sketch
----------

The floorplan is sketched below, with x and y from the core's lower left
corner in um. The covariance row is centred on the trunk, and the capture
pairs and vector macros stand in the corners.

::

       x =   0  16.7 30.7 47.4  66.5 83.2 103.2 120.0 134.0 150.7 170.7 187.4     245.6 254
       y=171 +-------+----+-----+---+------+-----+------+-----+------+-----+------+-------+----+
             |txref_a| ch |txref|   |cov_a0|lanes|cov_a1|     |cov_b0|lanes|cov_b1|       |vec0|
             |  MY   |    |_b R0|   |  MY  |  A  |  R0  |trunk|  MY  |  B  |  R0  |u_solver    |
       y=149 +--+----+    +-----+   |      |     |      | gap |      |     |      |       +----+
             |or|  ch     |or|      |      |     |      |  |  |      |     |      |       |vec1|
             |_a|         |_b|      |      |     |      |  |  |      |     |      |       | R0 |
       y=115 +--+         +--+      |      |     |      |  |  |      |     |      |       +----+
             | regenerating basis,  |      |     |      |  |  |      |     |      |            |
             | capture, u_cov       |      |     |      |  |  |      |     |      |            |
       y=87  +----------------------+------+-----+------+--o--+------+-----+------+------------+
      tx_in  | u_pair, live basis      junction (127, 81)                               | tx_out
      A: 53  |          u_act_a                                                         | A: 24
      to 70  |                                                                          | to 44
      B: 36  |          u_act_b                     u_ctrl                              | B: 4
      to 53  |                                                                          | to 24
         y=0 +--------------------------------------------------------------------------+
               south edge: clk_orx and orx_* (x = 4 to 40), pclk, apb_*, irq, resets,
               frame_trig, scan

6.5 Power grid
--------------

The grid has M1 and M2 rails, M5 straps that also reach the macros' M4
supply pins, M6 and M7 straps, and M8 and M9 straps. Each layer joins the
next through its own straps, since a stack from M5 to M8 needs landings on
M6 and M7 wider than the rules allow. The supply pins are on M9. Signal
routing uses M2 to M7, and M8 and M9 carry only power. The rails and straps
are given in the following table.

=====  ==========  ==========  ========  =========
Layer  Direction   Width (um)  Pitch     Cut pitch
=====  ==========  ==========  ========  =========
M2     horizontal  0.018       0.54 um   0.288 um
M5     vertical    0.120       5.4 um    -
M6     horizontal  0.288       10.8 um   0.078 um
M7     vertical    0.544       10.8 um   0.078 um
M8     horizontal  1.600       10.8 um   0.078 um
M9     vertical    1.600       10.8 um   0.114 um
=====  ==========  ==========  ========  =========

The cut pitch applies to the vias from the layer below.

7 Implementation targets
========================

The implementation targets and where each is checked are listed in the
following table. Sign-off means the installed sign-off command, named by
group and check. The bench figures are reported by its runs and judged as
goals.

=========================================  ===================  ==========================================
Target                                     Value                Checked by
=========================================  ===================  ==========================================
Setup uncertainty, clk_core                25 ps                sign-off, timing (sdc)
Setup uncertainty, clk_orx                 120 ps               sign-off, timing (sdc)
Setup uncertainty, pclk                    300 ps               sign-off, timing (sdc)
Hold uncertainty, every clock              8 ps                 sign-off, timing (sdc)
Setup corner                               SS, 0.63 V, 100 C    sign-off, timing (corners, slack)
Hold corners                               SS and FF            sign-off, timing (corners, slack)
On-chip variation                          5%, early and late   sign-off, timing (sdc)
Derate on typical-only macros              10%                  sign-off, timing (sdc)
Modes                                      func and shift       sign-off, timing (slack)
clk_core insertion                         <= 350 ps            clock table (own script)
clk_core skew, all regions                 <= 80 ps             clock table (own script)
clk_orx insertion                          <= 350 ps            clock table (own script)
clk_orx skew                               <= 80 ps             clock table (own script)
clk_core flip-flops behind a gate          >= 85%               clock table (own script)
TX port register clock from mean arrival   <= 30 ps             sign-off, timing (clocks)
Input delay, tx_in                         400 ps               sign-off, timing (sdc, slack)
Output delay, tx_out                       445 ps               sign-off, timing (sdc, slack)
Input delay, orx                           1.6 ns               sign-off, timing (sdc, slack)
Input and output delay, APB and irq        5 ns                 sign-off, timing (sdc, slack)
TX throughput, each branch                 1 sample / 4 cycles  bench, run workload (goals)
TX latency                                 <= 24 cycles         bench, run workload (goals)
Update, trigger to loaded shadow bank      <= 55,000 cycles     bench, run update (goals)
SLVT cells                                 <= 32% of cells      own script on the final netlist
LVT cells                                  unrestricted         -
Starting utilization                       56%                  floorplan check (own script)
Outline                                    3:2, long side E-W   floorplan check (own script)
Pin edges, macro orientation, keep-outs    section 6            floorplan check (own script)
Static IR drop                             <= 2% per rail       sign-off, layout (power, ir)
SRAM power for IR drop                     4 / 2 / 2 / 1.5 mW   sign-off, layout (ir)
Signal routing layers                      M1 to M7             sign-off, layout (routing)
Power layers and supply pins               M8, M9; pins on M9   sign-off, layout (routing, grid)
Scan chains                                section 8            scan check and scan shift simulation
=========================================  ===================  ==========================================

The SRAM power figures are for fakeram_256x128, fakeram7_128x64,
fakeregfile_128x64 and fakeregfile_64x64 in that order. Timing figures that
rest on the typical-only macro views are estimates.

8 Scan and test
===============

The design has ten scan chains, and a chain never mixes clocks. The chains
are listed in the following table.

=============================  ========  ==========================
Scan in and out                Clock     Flip-flops
=============================  ========  ==========================
scan_in[7:0], scan_out[7:0]    clk_core  one eighth of them each
scan_in[8], scan_out[8]        clk_orx   every clk_orx flip-flop
scan_in[9], scan_out[9]        pclk      every pclk flip-flop
=============================  ========  ==========================

The library scan flip-flop (SDFHx1 and its drives) has only a QN output, so
every stage inverts. A chain of odd length returns its input inverted, and
the shift simulation accounts for the parity of each chain. The clk_core
flip-flops are taken one clock region after the other (CAP, CTRL, ACT_B,
ACT_A, SOLVE, COV), each region in serpentine order through bands of 4.32 um,
and the sequence is cut into eight chains of equal length. A chain therefore
crosses from one regional tree to another at most a few times, and only
there does a shift path see the skew between regions. Each scan_out is
driven through an AND gate with scan_en, so it is low whenever scan_en is
low and known right after reset. The clk_orx and pclk chains run north
through the west half of their flip-flops and back south through the east
half. The first stage
of a synchronizer stands in its chain right ahead of its second stage and
never at a chain's end, so its output reaches no other register and no scan
output can go metastable in the ``func`` mode. The reset synchronizers use flip-flops with
an asynchronous reset, which have no scan version, and stay off the chains.
In scan_mode their outputs follow the reset pins.

The SE pin of every regional clock gate is driven by scan_en, so all regions
are clocked while a chain shifts. The ``shift`` mode clocks every domain at
10 ns with scan_mode = 1, and leaves scan_en free with an input delay, so the
scan enable fan-out and the gates' SE pins are timed. The scan shift
simulation shifts a pattern through every chain and checks its length and
parity.
