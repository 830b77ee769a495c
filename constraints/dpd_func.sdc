# ============================================================================
# dpd_func.sdc  Functional mode constraints
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 888.88  [get_ports clk_core]
create_clock -name clk_orx  -period 4069.0  [get_ports clk_orx]
create_clock -name pclk     -period 10000.0 [get_ports pclk]

set_clock_uncertainty -setup 25.0  [get_clocks clk_core]
set_clock_uncertainty -setup 120.0 [get_clocks clk_orx]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0   [get_clocks {clk_core clk_orx pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan logic held off, reset synchronizers in the path
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: scan flops load D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Scan ports keep the budgets of the TX ports. With scan_en at 0 no SI is
# selected and the chain ends are gated low, so these paths carry no data.
set scan_input_delay  400.0
set scan_output_delay 445.0

source [file join [file dirname [info script]] dpd_common.sdc]
