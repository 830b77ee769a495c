# ============================================================================
# finish.tcl  Fill, final database, netlist and DEF
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/scripts/session.tcl
open_stage $build_dir/5_2_route.odb

set report_dir $build_dir/reports

filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/grid_final_$net.txt
}

write_db $build_dir/6_final.odb
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def
report_design_area
