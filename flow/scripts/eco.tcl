# ============================================================================
# eco.tcl  Timing repair on the routed database, by threshold-voltage swaps
# ============================================================================
#
# The repair works on parasitics extracted from the routed wires (OpenRCX
# with the platform's rules, as the sign-off run extracts them). It swaps
# cells between the LVT and SLVT flavours only. The two flavours share each
# cell's outline and pins, so the routed wires stay valid and no net is
# routed again.
#
# A repair that inserts or resizes cells needs the changed nets routed
# again. On run route2 the detailed router, started on the routed database
# after 40 added cells, reported 1,560,153 violations at 30% of its first
# iteration and held 45 GB, so that path is not taken here. Hold and slew
# misses that threshold swaps cannot repair are reported and left to the
# stages before routing, which repair them with margin.

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/scripts/session.tcl
source flow/scripts/corners.tcl
open_stage_corners [setting_from_env ECO_INPUT $build_dir/5_2_route.odb]

set report_dir $build_dir/reports
set block [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $eco_dir

# Setup slack that the swaps aim for, in ps. Sign-off read the same slack as
# this extraction on run route1; the margin covers rounding only.
set eco_setup_margin 2.0

set ::clock_tree_built 1
read_constraints $sdc_func
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules. Both corners read the same
# extraction, as the sign-off run does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco.spef
read_spef -corner slow $eco_dir/eco.spef
read_spef -corner fast $eco_dir/eco.spef

proc report_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set line [format "%-8s setup %7.1f ps  TNS %9.1f ps  hold %7.1f ps  TNS %9.1f ps" $label $setup \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold \
        [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $line
    return $line
}

set summary [list [report_slack routed]]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/eco_before_max.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
    > $report_dir/eco_before_min.txt

# ----------------------------------------------------------------------------
# Repair by threshold-voltage swaps
# ----------------------------------------------------------------------------

# Every cell's master and outline before the repair
proc cell_table {} {
    set table {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        dict set table [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
            [$inst getOrient] [$inst getLocation]]
    }
    return $table
}
set before [cell_table]

# scan_en is held at 0 in func, but shift paths hang on it, so repair sees it
# free, as every stage before.
# A cell swap calls back into the global router, which must be set up for
# it (without it swapMaster crashes in GRouteDbCbk); the guides it updates
# are not used after this stage.
unset_case_analysis [get_ports $scan_enable_port]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_last_gasp -repair_tns 100
global_route -end_incremental
set_case_analysis 0 [get_ports $scan_enable_port]

# Only swaps between flavours of one outline are allowed: a cell added,
# removed, moved or given another outline would need routing.
set after [cell_table]
set swapped 0
set faults {}
dict for {name row} $before {
    if {![dict exists $after $name]} {
        lappend faults "removed $name"
        continue
    }
    set new [dict get $after $name]
    if {[lrange $row 1 end] ne [lrange $new 1 end]} {
        lappend faults "changed outline or place of $name: $row -> $new"
    } elseif {[lindex $row 0] ne [lindex $new 0]} {
        incr swapped
    }
}
dict for {name row} $after {
    if {![dict exists $before $name]} {
        lappend faults "added $name"
    }
}
if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] "\n"]
    error "eco: [llength $faults] changes other than threshold swaps"
}

lappend summary [report_slack eco]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/eco_after_max.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
    > $report_dir/eco_after_min.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt

set report [open $report_dir/eco_summary.txt w]
puts $report [join $summary "\n"]
puts $report [format "%d cells swapped between LVT and SLVT, no net routed again" $swapped]
close $report
puts [format "eco: %d cells swapped" $swapped]

write_db $build_dir/5_3_eco.odb
