# ============================================================================
# eco.tcl  Timing repair on the routed database, by threshold-voltage swaps:
#          first session, which chooses the swaps
# ============================================================================
#
# The repair works on parasitics extracted from the routed wires (OpenRCX
# with the platform's rules, as the sign-off run extracts them). It swaps
# cells between the LVT and SLVT flavours only. The two flavours share each
# cell's outline and pins, so the routed wires stay valid and no net is
# routed again.
#
# repair_timing swaps through the global router's callbacks, which take the
# wires off every net of a swapped cell (run route2: 9 nets left open, seen
# by the sign-off command's lvs and parasitics checks). This session
# therefore only writes the swaps it chose to eco/swaps.txt, and
# eco_apply.tcl applies them to the routed database with OpenDB alone.
#
# A repair that inserts or resizes cells needs the changed nets routed
# again. On run route2 the detailed router, started on the routed database
# after 40 added cells, reported 1,560,153 violations at 30% of its first
# iteration and held 45 GB, so that path is not taken here. Hold and slew
# misses that threshold swaps cannot repair are reported and left to the
# stages before routing, which repair them with margin.
#
# The clock-pin step ahead of this session (eco_clock_select.tcl and
# eco_clock_apply.tcl) adds and resizes no cell: it moves register clock
# pins between leaf nets and routes only those nets again, and this
# session reads its database (ECO_INPUT) and extracts it anew.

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

set out [open $eco_dir/routed_slack.txt w]
puts $out [report_slack routed]
close $out
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/eco_before_max.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
    > $report_dir/eco_before_min.txt

# ----------------------------------------------------------------------------
# Repair by threshold-voltage swaps
# ----------------------------------------------------------------------------

# Every cell's master before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# scan_en is held at 0 in func, but shift paths hang on it, so repair sees it
# free, as every stage before. A cell swap calls back into the global router,
# which must be set up for it (without it swapMaster crashes in GRouteDbCbk).
unset_case_analysis [get_ports $scan_enable_port]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_last_gasp -repair_tns 100
set_case_analysis 0 [get_ports $scan_enable_port]

set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco: repair added $name"
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before $name]} {
        lappend swaps "$name [dict get $before $name] $master"
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco: repair removed cells"
}
set out [open $eco_dir/swaps.txt w]
foreach line $swaps {
    puts $out $line
}
close $out
puts [format "eco: %d swaps chosen for setup" [llength $swaps]]
