.. ---------------------------------------------------------------------------
.. hold2.rst  Data-side hold repair tried on run signoff8's routed database
.. ---------------------------------------------------------------------------

====================================================================
Run hold2: data-side hold repair on run signoff8's routed database
====================================================================

Run signoff8 ended with hold at -1.787 ps at FF on one endpoint, the scan
shift path u_cov.u_lane1.shift_2_reg/QN to
u_cov.u_lane0.u_mult_ir.sum[10]_reg/SI, whose capture clock arrives 39.9 ps
after its launch. The ECO stage's hold round swaps capture-side LVT clock
buffers to SLVT, and the clk_core tree is SLVT throughout, so it had
nothing to swap.

Reading first (run hold1): OpenSTA with both corners loaded, func
constraints with scan_en free, on run signoff8's final database with the
sign-off parasitics (SS.spef and FF.spef), and on its routed database
before the ECO stage with the ECO stage's own extraction (eco/clock.spef).
Both read -1.79 ps at FF on the same endpoint, and 16 endpoints under
6 ps in the final database, 15 of them scan inputs (SI) of clk_core
registers and 2 macro inputs (u_vec_0.u_rf/raddr_in[2] at 3.77 ps and
u_cov_b1.u_ram/wd_in[72] at 5.66 ps). The ECO stage's view of the routed
wires therefore picks the same endpoints as the sign-off timing.

Run hold2 ran the clock step's second session (eco_clock_apply.tcl with
the data-side hold repair, before commit be9ce3c, without its rule on a
cell's gain) on run signoff8's routed database and clock-step extraction,
at 4 threads, in a scratch build folder. It chose 21 endpoints under 7 ps
at FF and put in 23 BUFx2_ASAP7_75t_L cells. The estimates after the
cells, with no extracted wires on the changed nets, are listed in the
following table for the first endpoints.

=============================================  ==========  ==========  ==============  =====
Endpoint                                       Hold (ps)   After       Setup SS (ps)   Cells
=============================================  ==========  ==========  ==============  =====
u_cov.u_lane0.u_mult_ir.sum[10]_reg/SI         -1.79       9.70        750.9 to 732.5  1
u_cov.u_terms.lane0_a_re[10]_reg/SI            2.88        14.32       742.5 to 723.0  1
u_vec_0.u_rf/raddr_in[2]                       3.77        10.18       610.7 to 591.7  1
u_basis_regen.u_poly_b.s6_radicand[9]_reg/SI   5.05        4.48        295.6 to 271.5  3
u_pair.accept_a_reg/D                          6.31        15.60       293.6 to 274.2  1
=============================================  ==========  ==========  ==============  =====

One cell raised the estimate by 9 to 11 ps on every endpoint but one. On
s6_radicand[9]_reg/SI the estimate fell after each of three cells: the
pin's old net is long, and once the pin leaves it, the old net's figure
no longer counts the wire to the pin, while the new net has no wire yet.
The estimate there says nothing about the routed result, so commit
be9ce3c adds a cell only while the last one raised the estimate by 2 ps
or more. The detailed placer moved the 23 cells by 10.8 um at most, with
every other cell locked (total displacement 35.7 um, HPWL unchanged to
0.01%). The session ended with 13 clock moves (those of signoff8), one
leaf buffer removed and 52 nets to route again. The routed result is run
hold3, the ECO stage of be9ce3c on the same database.
