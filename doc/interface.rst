.. ---------------------------------------------------------------------------
.. interface.rst  Lauenburg-DPD ports and registers
.. ---------------------------------------------------------------------------

==========================================
Lauenburg-DPD Interface Specification
==========================================

1 Ports
=======

The ports of ``dpd`` are listed by edge in the following table. Sample words
carry I in bits 15:0 and Q in bits 31:16, two's complement.

=====  ==========================  =====  ==========  ===========================
Edge   Port                        Dir    Clock       Budget
=====  ==========================  =====  ==========  ===========================
West   tx_in_a_data[31:0]          in     clk_core    input delay 400 ps
West   tx_in_a_valid               in     clk_core    input delay 400 ps
West   tx_in_b_data[31:0]          in     clk_core    input delay 400 ps
West   tx_in_b_valid               in     clk_core    input delay 400 ps
East   tx_out_a_data[31:0]         out    clk_core    output delay 445 ps
East   tx_out_a_valid              out    clk_core    output delay 445 ps
East   tx_out_b_data[31:0]         out    clk_core    output delay 445 ps
East   tx_out_b_valid              out    clk_core    output delay 445 ps
North  clk_core                    in     -           1.125 GHz
South  clk_orx                     in     -           245.76 MHz
South  orx_data[31:0]              in     clk_orx     input delay 1.6 ns
South  orx_valid                   in     clk_orx     input delay 1.6 ns
South  orx_branch                  in     clk_orx     input delay 1.6 ns
South  pclk                        in     -           100 MHz
South  apb_paddr[11:0]             in     pclk        input delay 5 ns
South  apb_psel                    in     pclk        input delay 5 ns
South  apb_penable                 in     pclk        input delay 5 ns
South  apb_pwrite                  in     pclk        input delay 5 ns
South  apb_pwdata[31:0]            in     pclk        input delay 5 ns
South  apb_prdata[31:0]            out    pclk        output delay 5 ns
South  apb_pready                  out    pclk        output delay 5 ns
South  apb_pslverr                 out    pclk        output delay 5 ns
South  irq                         out    pclk        output delay 5 ns
South  presetn                     in     async       synchronized
South  rst_core_n                  in     async       synchronized
South  rst_orx_n                   in     async       synchronized
South  frame_trig                  in     async       synchronized
South  scan_en                     in     shift       free in shift mode
South  scan_mode                   in     static      1 in shift mode
South  scan_in[9:0]                in     shift       chain inputs
South  scan_out[9:0]               out    shift       chain outputs
=====  ==========================  =====  ==========  ===========================

orx_branch is 0 for branch A and 1 for branch B. frame_trig must stay high
and low for at least 3 clk_core cycles each. irq is a level, high while any
enabled interrupt is pending.

2 APB access
============

The APB slave follows APB3 with 32-bit words (``apb_paddr[1:0]`` ignored).
Every register lives in the clk_core domain. An access is passed to the core
by a toggle request with address, data and direction held stable, and it
completes with apb_pready high once the acknowledge toggle has come back, so
an access takes 5 to 7 pclk cycles. The outcome of each access is
exactly one of: performed (pslverr 0), or refused with no effect
(pslverr 1, read data 0).

The slave starts an access when it samples apb_psel high while it is idle,
in the setup or the access phase, and it does not use apb_penable. The
address, data and direction are taken at that edge. apb_pready is high for
one cycle at the end of each access, and the slave starts no access on the
edge that completes one. apb_psel can therefore stay high from one transfer
into the setup phase of the next, or fall for one or more idle cycles
between transfers. In either case every transfer is served on its own, with
the same data, pslverr and length as a single transfer. The register
handshake is the only path to a register, so the APB side holds no register
of its own. The one outcome it gives by itself is the refusal while the
core is in reset, which has no wait state (2 pclk cycles) and also holds for
transfers in a row.

An access is refused when

- the core is in reset, or the APB side has not yet seen the core reset
  released,
- the address is not in the map,
- it writes a read-only register or reads a write-only one,
- it writes either shadow bank while an update runs, or a branch's shadow
  bank while its swap is pending,
- it writes COMMAND while an update is running, or with a bit set for a
  branch whose swap is already pending,
- it reads a covariance entry above 229 or a vector word above 59,
- it reads a covariance, capture or vector data register in a case that
  section 4 refuses.

In the func mode, an access whose setup phase begins at one of the first two
pclk edges after presetn rises is refused because the APB side has not yet
seen the core reset released. It takes 3 pclk cycles if it begins at the
first edge, where the slave samples apb_psel while it is still leaving
reset, and 2 pclk cycles if it begins at the second.

3 Register map
==============

The registers are listed in the following table. Offsets are byte addresses.

======  ============  ======  ===========  =====================================================
Offset  Name          Access  Reset        Fields
======  ============  ======  ===========  =====================================================
0x000   ID            RO      0x44500108   [31:16] 0x4450, [15:8] version 1, [7:0] N_TERMS
0x004   CTRL          RW      0x00000000   [0] EN_A, [1] EN_B, [2] ADAPT, [8] FORCE_ACT_A,
                                           [9] FORCE_ACT_B, [10] FORCE_COV, [11] FORCE_SOLVE,
                                           [12] FORCE_CAP
0x008   STATUS        RO      0x00000000   [2:0] PHASE, [3] SWAP_PEND_A, [4] SWAP_PEND_B,
                                           [10:8] LAST_CODE, [11] LAST_BRANCH, [16:12] LAST_ITER,
                                           [19:17] LAST_LAG + 2
0x00C   IRQ           RW      0x00000000   [0] DONE (write 1 to clear), [1] ABORT (write 1 to
                                           clear), [8] DONE_EN, [9] ABORT_EN
0x010   GAIN_A        RW      0x00004000   [15:0] G real, [31:16] G imaginary, Q2.14
0x014   GAIN_B        RW      0x00004000   as GAIN_A
0x018   DELAY         RW      0x00000000   [8:0] D_A, [24:16] D_B, ORx samples
0x01C   LAMBDA        RW      0x00040000   regularization, Q8.24
0x020   THRESH        RW      0x00000010   residual threshold, compared with rho
0x024   MU            RW      0x00000001   [2:0] update shift
0x028   UPD_CYCLES    RO      0x00000000   clk_core cycles from the trigger to the load, or to the
                                           abort for codes 1 to 4 (codes 5 to 7 leave it unchanged)
0x02C   COUNT         RO      0x00000000   [15:0] updates loaded, [31:16] updates aborted
0x030   COMMAND       WO      -            [0] SWAP_A, [1] SWAP_B: set the swap pending
0x040   COV_SEL       RW      0x00000000   [7:0] entry (0 to 229), [8] branch (0 A, 1 B)
0x044   COV_DATA0     RO      -            Re[31:0] of the selected entry
0x048   COV_DATA1     RO      -            {Im[15:0], Re[47:32]}
0x04C   COV_DATA2     RO      -            Im[47:16]
0x050   CAP_SEL       RW      0x00000000   [6:0] word, [9:8] memory (0 txref_a, 1 txref_b,
                                           2 orx_a, 3 orx_b)
0x054   CAP_DATA0     RO      -            bits 31:0 of the selected word
0x058   CAP_DATA1     RO      -            bits 63:32 of the selected word
0x060   VEC_SEL       RW      0x00000000   [5:0] word, [6] memory (0 u_vec_0, 1 u_vec_1)
0x064   VEC_DATA0     RO      -            real part of the selected word
0x068   VEC_DATA1     RO      -            imaginary part of the selected word
0x100   BANK_A        RO      identity     active bank A, 8 bytes a slot: +0 {c imag, c real},
                                           +4 [4:0] term index
0x180   SHADOW_A      RW      identity     shadow bank A, same layout
0x200   BANK_B        RO      identity     active bank B
0x280   SHADOW_B      RW      identity     shadow bank B
======  ============  ======  ===========  =====================================================

Bits outside the listed fields read as 0 and are ignored on write.

PHASE is 0 idle, 1 capture, 2 alignment, 3 build, 4 solve, 5 coefficient
update. In an update it only steps forward, and it returns to 0 from the
phase in which the update ends. LAST_CODE gives the status code
(Lauenburg-DPD Block Specification, section 2.7). LAST_BRANCH gives the ORx
tag once the ORx capture has reported it to the core, and 0 before that.
LAST_LAG gives the chosen lag (-2 to +2), and 0 after an abort in the
capture, where the field reads 2. The end of an update changes PHASE,
SWAP_PEND and the LAST fields on one clk_core edge, so a STATUS read shows
either the running update or its whole result.

A covariance data read returns the selected entry of the branch's current
covariance buffer, which is the buffer of the branch's last completed build.
The vector words are delta (0 to 19), r (20 to 39) and p (40 to 59) in
``u_vec_0``, and q (0 to 19), c of branch A (20 to 39) and c of branch B
(40 to 59) in ``u_vec_1``.
Bank slots beyond N_TERMS read as zero and are refused on write.

4 Requests that meet
====================

The outcome where two requests meet on one register, memory or bank is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - APB read of an active bank during the solver's copy of it
     - Both reads are served, in either order; the APB sees the bank as
       it is (it changes only on a swap)
   * - APB write of either shadow bank while an update runs, or of a
       branch's shadow bank while its swap is pending
     - Refused (pslverr 1); the solver's load wins
   * - APB read of the target branch's covariance during an update
     - Refused (pslverr 1) in the solve and coefficient update phases.
       During the build the read returns the current buffer.
   * - APB read of a capture memory
     - Refused for all four capture memories in the capture, alignment
       and build phases. After an abort in the capture the refusal lasts
       until a TX capture has stored its 256 pairs (with the TX stream
       stopped, that of a later update), and until the clk_orx half has
       answered the abort's stop with its done (or rst_orx_n has been
       asserted).
   * - APB read of a vector memory
     - Refused during the solve and coefficient update
   * - COMMAND during an update, or naming a branch with a swap pending
     - Refused
   * - frame_trig during an update
     - Pending swaps are applied; no update starts
   * - frame_trig with a swap pending and ADAPT set
     - The swap is applied, then the new update captures with the new
       bank live
   * - ORx sample with the other tag during the ORx capture
     - Update aborted with TAG_CHANGE
   * - ORx samples outside a capture, after an abort included
     - Ignored
   * - TX valid on one branch only
     - Pairs with a zero partner (Lauenburg-DPD Block Specification,
       section 2.4)
   * - EN bit cleared during an update of that branch
     - The branch drains and stops; the update goes on, and the bank load
       and swap still complete
   * - Write of GAIN, DELAY, LAMBDA, THRESH or MU during an update
     - Takes effect at the next update
   * - COMMAND or CTRL.ADAPT write against a frame_trig pulse, a pulse
       against the end of an update, or an IRQ write-1-to-clear against
       the flag that the end of an update sets
     - The two take effect in either order, with the result of that
       order. The pulse acts at the clk_core edge that raises it, and the
       end of an update at the edge that returns PHASE to 0. On one edge
       the pulse acts first, and the end of an update sets its flag after
       the clear. For a branch whose ACT clock is stopped, a COMMAND write
       counts as first only if the pulse comes three or more edges after
       it.
