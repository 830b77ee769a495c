# ============================================================================
# place.tcl  Global placement, repair and the placed timing report
# ============================================================================

source flow/settings.tcl
source flow/scripts/session.tcl
open_stage $build_dir/2_2_pdn.odb

set report_dir $build_dir/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_file [setting_from_env SDC_FILE $sdc_func]
read_constraints $sdc_file

# The func constraints hold scan_en at 0, which would leave its net, with a
# load on every scan flop, unbuffered. It is free through placement and
# repair, and held again for the report.
unset_case_analysis [get_ports scan_en]

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind; each load gets its own.
foreach tie [list $synth_tie_low $synth_tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# ABC's buffers go, since the timing-driven placer and repair rebuffer on
# placed wires. The port buffers come first so that they are placed too.
remove_buffers
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------

repair_design
detailed_placement
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/grid_place_$net.txt
}

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
write_db $build_dir/3_place.odb

check_constrained $report_dir/place_check_setup.txt

proc clock_slack {clock} {
    set worst ""
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_delay max -path_group $clock \
                          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [$path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        set total [expr {$total + $slack}]
        incr count
    }
    if {$worst eq ""} {
        set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
        if {[llength $paths]} {
            set worst [[lindex $paths 0] slack]
        }
    }
    return [list $worst $total $count]
}

set summary [open $report_dir/place_timing.txt w]
puts $summary [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock {clk_core clk_orx pclk} {
    lassign [clock_slack $clock] worst total count
    if {$worst eq ""} {
        puts $summary [format "%-10s %10s %12s %10s" $clock - - -]
    } else {
        puts $summary [format "%-10s %10.1f %12.1f %10d" $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count]
    }
}
close $summary
puts [exec cat $report_dir/place_timing.txt]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/place_paths_max.txt
report_checks -path_delay min -group_path_count 5 -digits 1 \
    > $report_dir/place_paths_min.txt
report_design_area
