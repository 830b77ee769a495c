# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/scripts/session.tcl
source flow/scripts/corners.tcl
source flow/scripts/clock_tree.tcl
open_stage_corners [setting_from_env ECO_INPUT $build_dir/5_2_route.odb]

set report_dir $build_dir/reports
set block [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $eco_dir

set ::clock_tree_built 1
read_constraints $sdc_func
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Netlist before the ECO
# ----------------------------------------------------------------------------

# Every net's pins and their places before the repair, so that only nets
# whose pins changed lose their wires.
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getOrient] [$inst getLocation]"
        }
        foreach bterm [$net getBTerms] {
            lappend items [$bterm getName]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# clk_orx tree
# ----------------------------------------------------------------------------

proc pin_center {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# The tree builder left the few clk_orx registers on long upper-level wires
# (run route1: 88 ps of clock-pin slew at TT), and leaf buffers added below
# them raised the skew to 128 ps (run route2, CTS stage). The tree is built
# again here in three balanced levels: a root buffer, group buffers and
# leaf buffers, each at the centre of what it drives.
proc rebuild_tree {port_name leaf_size group_size} {
    set port_net [[$::block findBTerm $port_name] getNet]
    set sinks {}
    set buffers {}
    foreach net [region_nets [$port_net getName]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend buffers $inst
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
    }
    set tree_nets [lrange [region_nets [$port_net getName]] 1 end]
    foreach inst $buffers {
        odb::dbInst_destroy $inst
    }
    foreach net $tree_nets {
        odb::dbNet_destroy $net
    }

    set leaf_inputs {}
    set index 0
    foreach group [split_groups $sinks $leaf_size] {
        set net [new_net ${port_name}_leaf$index]
        foreach iterm $group {
            $iterm connect $net
        }
        lassign [clear_of_macros {*}[pin_center $group]] x y
        set buffer [new_buffer ${port_name}_leaf_buffer$index BUFx8_ASAP7_75t_$::main_vt $x $y $port_net $net]
        lappend leaf_inputs [$buffer findITerm A]
        incr index
    }

    set root_net [new_net ${port_name}_root]
    set index 0
    set xs {}
    set ys {}
    foreach group [split_groups $leaf_inputs $group_size] {
        set net [new_net ${port_name}_group$index]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [clear_of_macros {*}[pin_center $group]] x y
        new_buffer ${port_name}_group_buffer$index BUFx12f_ASAP7_75t_$::main_vt $x $y $root_net $net
        lappend xs $x
        lappend ys $y
        incr index
    }

    # The root stands at the middle of the group buffers' box, so that a far
    # group, such as a reset synchronizer placed near its source, is not
    # reached much later than the others.
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    lassign [clear_of_macros $x $y] x y
    new_buffer ${port_name}_root_buffer BUFx12f_ASAP7_75t_$::main_vt $x $y $port_net $root_net
    puts "$port_name tree: [llength $sinks] sinks, [llength $buffers] buffers removed, [llength $leaf_inputs] leaves, $index groups"
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
rebuild_tree clk_orx 12 4

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules. Both corners read the same
# extraction, as the sign-off run does.
proc extract_corners {label} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::eco_dir/$label.spef
    read_spef -corner slow $::eco_dir/$label.spef
    read_spef -corner fast $::eco_dir/$label.spef
}

proc report_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set line [format "%-8s setup %7.1f ps  TNS %9.1f ps  hold %7.1f ps" $label $setup \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]
    puts $line
    return $line
}

extract_corners routed
set summary [list [report_slack routed]]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/eco_before_max.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
    > $report_dir/eco_before_min.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# scan_en is held at 0 in func, but shift paths hang on it, so repair sees it
# free, as every stage before.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations

# Unchanged cells are locked, so that legal placement moves only new and
# resized cells.
set locked {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] eq [[$inst getMaster] getName]
              && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set touched {}
dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend touched $name
    }
}
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts [format "eco: %d cells added, %d nets rerouted" $added [llength $touched]]
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets
# ----------------------------------------------------------------------------

set_thread_count [setting_from_env ROUTE_CORES $num_cores]
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set_thread_count $num_cores
check_antennas -report_file $report_dir/eco_antenna.rpt

set_case_analysis 0 [get_ports $scan_enable_port]
extract_corners eco
lappend summary [report_slack eco]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/eco_after_max.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
    > $report_dir/eco_after_min.txt

set report [open $report_dir/eco_summary.txt w]
puts $report [join $summary "\n"]
puts $report [format "%d cells added, %d nets rerouted" $added [llength $touched]]
close $report

write_db $build_dir/5_3_eco.odb
