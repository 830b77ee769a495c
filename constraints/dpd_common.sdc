# ============================================================================
# dpd_common.sdc  Derates, ports and crossings of both modes
# ============================================================================

# Sourced by dpd_func.sdc and dpd_shift.sdc after their clocks and case
# analysis. Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their delays carry 10%.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_core: TX streams
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival clk_core]
set tx_inputs  [get_ports {tx_in_a_data[*] tx_in_a_valid tx_in_b_data[*] tx_in_b_valid}]
set tx_outputs [get_ports {tx_out_a_data[*] tx_out_a_valid tx_out_b_data[*] tx_out_b_valid}]

set_input_delay  {*}$core_edge -max 400.0 $tx_inputs
set_input_delay  {*}$core_edge -min 0.0   $tx_inputs
set_output_delay {*}$core_edge -max 445.0 $tx_outputs
set_output_delay {*}$core_edge -min 0.0   $tx_outputs

# ----------------------------------------------------------------------------
# clk_orx: ORx stream
# ----------------------------------------------------------------------------

set orx_edge [at_mean_arrival clk_orx]
set orx_inputs [get_ports {orx_data[*] orx_valid orx_branch}]

set_input_delay {*}$orx_edge -max 1600.0 $orx_inputs
set_input_delay {*}$orx_edge -min 0.0    $orx_inputs

# ----------------------------------------------------------------------------
# pclk: APB and interrupt
# ----------------------------------------------------------------------------

set apb_edge [at_mean_arrival pclk]
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

set_input_delay  {*}$apb_edge -max 5000.0 $apb_inputs
set_input_delay  {*}$apb_edge -min 0.0    $apb_inputs
set_output_delay {*}$apb_edge -max 5000.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 7 are on clk_core, chain 8 on clk_orx and chain 9 on pclk.
foreach {clock chains} {clk_core {0 1 2 3 4 5 6 7} clk_orx {8} pclk {9}} {
    set chain_edge [at_mean_arrival $clock]
    foreach chain $chains {
        set_input_delay  {*}$chain_edge -max $scan_input_delay  [get_ports "scan_in\[$chain\]"]
        set_input_delay  {*}$chain_edge -min 0.0                [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$chain_edge -max $scan_output_delay [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$chain_edge -min 0.0                [get_ports "scan_out\[$chain\]"]
    }
}

# ----------------------------------------------------------------------------
# Asynchronous pins
# ----------------------------------------------------------------------------

# Resets and the frame trigger have no clock of their own. A zero delay on
# clk_core gives their paths a start, and the bounds below limit them.
set async_inputs [get_ports {rst_core_n rst_orx_n presetn frame_trig}]
set_input_delay 0.0 -clock clk_core $async_inputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every crossing is a toggle with held data, a two-flop synchronizer or an
# asynchronous pin. Each is bounded to one clk_core period, which is shorter
# than the synchronizer delay of any receiving domain. Bounds into a domain
# end on D pins, so that scan_en keeps its own budget into the SE pins.
set crossing_bound 888.88

# APB request: the toggle, address, data and direction are launched on pclk
# and held until the acknowledge returns, so the core never samples them
# while they change.
set apb_request [get_cells {u_apb.req_toggle_reg u_apb.req_addr[*]_reg u_apb.req_wdata[*]_reg u_apb.req_write_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $apb_request -to [get_clocks clk_core]

# APB request: the core samples it only after the toggle is synchronized.
set_false_path -hold -from $apb_request -to [get_clocks clk_core]

# APB acknowledge: the toggle enters a synchronizer, and read data and error
# are held in the core until the next request.
set apb_acknowledge [get_pins {u_apb.u_sync_ack.meta_q_reg/D u_apb.prdata[*]_reg/D u_apb.pslverr_reg/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $apb_acknowledge

# APB acknowledge: the pclk side samples the data only after the toggle.
set_false_path -hold -from [get_clocks clk_core] -to $apb_acknowledge

# Interrupt: a level into a two-flop synchronizer on pclk.
set irq_sync [get_pins u_apb.u_sync_irq.meta_q_reg/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $irq_sync

# Interrupt: a level with no hold relation to pclk.
set_false_path -hold -from [get_clocks clk_core] -to $irq_sync

# ORx arm and stop: each toggle enters a synchronizer on clk_orx, and the
# delays are held in the core until the next arm and taken only on the arm
# event. The two toggles move in turn, at least three clk_core cycles apart,
# so a bound of one clk_core period keeps the pair in order at the
# synchronizers.
set orx_arm [get_pins {u_orx_capture.u_sync_arm.meta_q_reg/D u_orx_capture.u_sync_stop.meta_q_reg/D u_orx_capture.delay_a_q[*]_reg/D u_orx_capture.delay_b_q[*]_reg/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $orx_arm

# ORx arm and stop: clk_orx samples the delays only after the arm toggle.
set_false_path -hold -from [get_clocks clk_core] -to $orx_arm

# ORx done: the toggle, tag and error are launched on clk_orx and held until
# the next arm, so the core reads tag and error only after the toggle.
set orx_done [get_cells {u_orx_capture.done_*_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $orx_done -to [get_clocks clk_core]

# ORx done: the core samples them only after the toggle is synchronized.
set_false_path -hold -from $orx_done -to [get_clocks clk_core]

# Resets: asynchronous pins into the reset synchronizers, and in shift mode
# also straight into the domains' synchronous resets.
set reset_ports [get_ports {rst_core_n rst_orx_n presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports

# Resets: asynchronous pins have no hold relation to any clock.
set_false_path -hold -from $reset_ports

# Frame trigger: an asynchronous pin into a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports frame_trig]

# Frame trigger: an asynchronous pin has no hold relation to any clock.
set_false_path -hold -from [get_ports frame_trig]

# The ORx macros need no exception: their views have no arc between the
# write clock and the read port.
