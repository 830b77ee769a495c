# ============================================================================
# settings_backend.tcl  Settings of clock tree, routing and finish
# ============================================================================

# Hold is repaired with 12 ps of margin after the tree and global routing.
# Run signoff5, repaired with 10 ps, read +0.6 ps after detailed routing and
# +5.9 ps at sign-off at FF, which a flat top can read 4 to 6 ps worse.
set hold_margin      12.0
# Setup is repaired with this margin in ps at global routing. In run
# signoff11 the register read-back select u_ctrl.apb_ack_rdata read -2.7 ps
# after global-route repair and -40.2 ps at SS after detailed routing, and
# the ECO stage after routing only swaps threshold voltages.
set grt_setup_margin 15.0
set grt_slew_margin  20
set route_adjustment 0.25
set fill_cells       {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                      DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
