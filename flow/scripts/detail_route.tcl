# ============================================================================
# detail_route.tcl  Detailed routing on M2 to M7
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/scripts/session.tcl
open_stage $build_dir/5_1_grt.odb

set report_dir $build_dir/reports

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

write_db $build_dir/5_2_route.odb
check_antennas -report_file $report_dir/route_antenna.rpt
