# ============================================================================
# finish.tcl  Fill, final database, netlist and DEF
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/scripts/session.tcl
open_stage $build_dir/5_5_hold.odb

set report_dir $build_dir/reports

# Rows of SLVT cells take fill of their own flavour.
set fill_masters $fill_cells
foreach cell $fill_cells {
    lappend fill_masters [regsub {_L$} $cell _SL]
}
filler_placement $fill_masters
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/grid_final_$net.txt
}

write_db $build_dir/6_final.odb
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def
report_design_area
