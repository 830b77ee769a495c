# ============================================================================
# cts.tcl  Regional balance and repair on the built tree
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/scripts/session.tcl
source flow/scripts/corners.tcl
source flow/scripts/clock_tree.tcl
open_stage_corners $build_dir/4_1_tree.odb

set report_dir $build_dir/reports
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

set branch_sizes {BUFx12f BUFx8 BUFx6f BUFx4 BUFx3 BUFx2}

# ----------------------------------------------------------------------------
# Regional balance
# ----------------------------------------------------------------------------

# The regional trees differ in depth, so each region's mean register
# arrival is brought to that of the deepest by buffers between its gate and
# its tree. The gates stay matched.
proc region_sinks {root_name} {
    set pins {}
    foreach net [region_nets $root_name] {
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            if {[get_property $pin lib_pin_name] eq "CLK" && [get_property $pin direction] eq "input"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc region_arrival {root_name} {
    set total 0.0
    set earliest 1e9
    set latest -1e9
    set pins [region_sinks $root_name]
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set total [expr {$total + $arrival}]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    return [list [expr {$total / [llength $pins]}] $earliest $latest [llength $pins]]
}

set region_roots {
    ACT_A {u_cg_act_a.u_icg GCLK clk_act_a}
    ACT_B {u_cg_act_b.u_icg GCLK clk_act_b}
    COV   {u_cg_cov.u_icg GCLK clk_cov}
    SOLVE {u_cg_solve.u_icg GCLK clk_solve}
    CAP   {u_cg_cap.u_icg GCLK clk_cap}
    CTRL  {clk_ctrl_gate Y clk_ctrl}
}

proc region_report {label} {
    set means {}
    dict for {region root} $::region_roots {
        lassign [region_arrival [lindex $root 2]] mean earliest latest count
        dict set means $region $mean
        puts [format "%-10s %-6s mean %6.1f  min %6.1f  max %6.1f ps  %5d registers" \
            $label $region $mean $earliest $latest $count]
    }
    return $means
}

# Clock nets get placement parasitics only while their clocks propagate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [region_report "tree"]
set target [tcl::mathfunc::max {*}[dict values $means]]

set pad_step 20.0
dict for {region root} $region_roots {
    lassign $root gate_name pin_name tap_name
    set count [expr {int(round(($target - [dict get $means $region]) / $pad_step))}]
    if {$count < 1} {
        continue
    }
    set gate [$block findInst $gate_name]
    set output [$gate findITerm $pin_name]
    set box [$gate getBBox]
    set net [new_net ${tap_name}_pad0]
    $output disconnect
    $output connect $net
    for {set index 0} {$index < $count} {incr index} {
        if {$index == $count - 1} {
            set next [$block findNet $tap_name]
        } else {
            set next [new_net ${tap_name}_pad[expr {$index + 1}]]
        }
        new_buffer ${tap_name}_pad_buffer$index BUFx4_ASAP7_75t_$main_vt \
            [expr {[$box xMax] / double($dbu) + 1.0 + 1.5 * $index}] [expr {[$box yMin] / double($dbu)}] $net $next
        set net $next
    }
    dict set pad_last $region ${tap_name}_pad_buffer[expr {$count - 1}]
}
detailed_placement
estimate_parasitics -placement
set means [region_report "padded"]

# The last pad buffer of each region is sized for the closest mean.
if {[info exists pad_last]} {
    dict for {region name} $pad_last {
        set buffer [$block findInst $name]
        set best_master ""
        set best_error 1e9
        foreach size $branch_sizes {
            $buffer swapMaster [master ${size}_ASAP7_75t_$main_vt]
            set error [expr {abs($target - [lindex [region_arrival [lindex [dict get $region_roots $region] 2]] 0])}]
            if {$error < $best_error} {
                set best_error $error
                set best_master ${size}_ASAP7_75t_$main_vt
            }
        }
        $buffer swapMaster [master $best_master]
    }
}
detailed_placement
estimate_parasitics -placement
region_report "balanced"
unset_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Constraints on the built tree and repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/cts_paths_max.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
    > $report_dir/cts_paths_min.txt
report_clock_skew -corner slow > $report_dir/cts_skew.txt
report_design_area
