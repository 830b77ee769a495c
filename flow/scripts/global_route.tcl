# ============================================================================
# global_route.tcl  Global routing and repair on routed estimates
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/scripts/session.tcl
source flow/scripts/corners.tcl
open_stage_corners $build_dir/4_cts.odb

set report_dir $build_dir/reports

set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set_macro_extension 2
global_route -congestion_iterations 50 -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Routing lengthens long nets beyond the global route's estimate (run
# signoff1: 342 ps of slew at SS on a 25-load net against the limit of 320),
# so nets within the slew margin (percent) of the limit are buffered here.
global_route -start_incremental
repair_design -slew_margin $grt_slew_margin
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_incremental.rpt

write_db $build_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/grt_paths_max.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
    > $report_dir/grt_paths_min.txt
report_design_area
