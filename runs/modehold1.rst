.. ---------------------------------------------------------------------------
.. modehold1.rst  Trial of the hold stage on run signoff14's database
.. ---------------------------------------------------------------------------

===================================================
Trial modehold1: the hold stage on signoff14's data
===================================================

Trial modehold1 ran the sessions of flow/scripts/eco_hold.tcl by hand, at
four threads, in run signoff14's build (runs/signoff14.rst) on its pin-stage
database 5_4_pin.odb, from 02:45 to 04:00. Its aim was to read hold in
shift mode as the sign-off run reads it and to choose the delay cells that
signoff14's shift-mode miss (-3.157 ps at FF, -1.616 ps at TT, review row
I42) needs.

1 Reading hold as the sign-off run does
========================================

Three versions of the selection read shift hold at FF on the same
database and the same extraction (OpenRCX with the platform's rules):

=====================================================  ==================  =================================
Session                                                Worst hold at FF    scan_en counted from
=====================================================  ==================  =================================
SS and FF loaded, constraints before the parasitics    -13.44 ps           not read
FF alone, constraints before the parasitics            -17.21 ps           160.0 ps
FF alone, parasitics before the constraints            -3.16 ps            174.0 ps (as sign-off)
=====================================================  ==================  =================================

The shift constraints count scan_en's input delay from the clk_core
register nearest the mean clock arrival, chosen on the arrivals at hand
when the constraints are read. Sign-off's effective constraints for
shift at FF name u_cov.u_lane0.u_mult_rr.sum[0]_reg/CLK (174.0 ps); at
SS they name u_ctrl.cov_branch_reg/CLK, so each corner has its own.
Only the third session matched sign-off's -3.157 ps, and the stage was
committed in that form (commit 91297c1).

2 Cells chosen
==============

With the committed order (each mode at FF, TT and SS, the cells of the
earlier corners put in again in memory), the sessions read:

=====  ======  ================  ===============  ==========================
Mode   Corner  Earlier cells     Worst hold       Endpoints under 7 ps
=====  ======  ================  ===============  ==========================
shift  FF      0                 -3.16 ps         8
shift  TT      8                 +6.12 ps         1
shift  SS      9                 +11.46 ps        0
func   FF      0                 +7.11 ps         0
func   TT      0                 +16.86 ps        0
func   SS      0                 +26.66 ps        0
=====  ======  ================  ===============  ==========================

Func setup at SS read +2.35 ps, as signoff14's sign-off did (+2.348 ps).
The stage chose one BUFx2_ASAP7_75t_L at each of nine SE pins of
u_act_b.lane[1].u_lane (w_re_carry[8] to [11], w_re_sum[8] to [11] and
w_re_sum[6]), all on the net of scan_en's port buffer input510, with
estimates of +11.0 to +27.5 ps of hold after the cell at the corner that
chose it; shift setup stays over 7.8 ns. The apply session placed the
nine cells at x 123.6 to 132.2 um, y 3.0 to 5.9 um, beside the block's
south edge, with every other cell locked, and left ten nets to route.

3 Routing, stopped
==================

The detailed router (eco_clock_route.sh at eight threads) took the ten
nets to 31 violations after its first iteration (24.1 minutes, 28.9 GB
peak) and was at 21 violations, 30% into its second, when it was stopped
at 04:00: run signoff15's detailed routing had started beside it, and the
two together held 46.6 GB of the machine's 47 GB. The routed result was
therefore not read; run signoff15 routes the same stage from its own pin
stage. The pin stage's routing in run signoff14 went from 12 violations
after its first iteration to 5, 4 and 0 after the next three.
