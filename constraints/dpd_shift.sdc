# ============================================================================
# dpd_shift.sdc  Scan shift mode constraints
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000.0 [get_ports clk_core]
create_clock -name clk_orx  -period 10000.0 [get_ports clk_orx]
create_clock -name pclk     -period 10000.0 [get_ports pclk]

set_clock_uncertainty -setup 25.0  [get_clocks clk_core]
set_clock_uncertainty -setup 120.0 [get_clocks clk_orx]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0   [get_clocks {clk_core clk_orx pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: reset synchronizers bypassed, resets straight from the pins
set_case_analysis 1 [get_ports scan_mode]

# Scan enable stays free, so its fan-out and the clock gates' test pins are timed.
set scan_input_delay  2000.0
set scan_output_delay 2000.0

source [file join [file dirname [info script]] dpd_common.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_enable_edge [at_mean_arrival clk_core]
set_input_delay {*}$scan_enable_edge -max $scan_input_delay [get_ports scan_en]
set_input_delay {*}$scan_enable_edge -min 0.0 [get_ports scan_en]
