# ============================================================================
# cts_tree.tcl  Clock trunk, branches and regional trees
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/scripts/session.tcl
source flow/scripts/corners.tcl
source flow/scripts/clock_tree.tcl
open_stage_corners $build_dir/3_scan.odb

set report_dir $build_dir/reports
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked apart
# from the registers. They are hung on the register tree after it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] in {clk wclk rclk}} {
            lappend macro_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "macro clock pins taken off: [llength $macro_clock_pins]"

# ----------------------------------------------------------------------------
# Regional gates at their regions
# ----------------------------------------------------------------------------

set regions {
    ACT_A u_cg_act_a.u_icg
    ACT_B u_cg_act_b.u_icg
    COV   u_cg_cov.u_icg
    SOLVE u_cg_solve.u_icg
    CAP   u_cg_cap.u_icg
}
set core_net [$block findNet clk_core]

# The gates and their enable registers were placed at their regions before
# the chains were stitched.
dict for {region gate_name} $regions {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "no regional gate $gate_name"
    }
    set box [$gate getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    dict set gate_location $region [list $x $y]
    puts [format "gate %-6s %-20s at %7.2f %7.2f  %5d sinks" $region $gate_name $x $y \
        [llength [[[$gate findITerm GCLK] getNet] getITerms]]]
}

# CTRL has no gate. A buffer in its place gives its tree the same start.
set ctrl_sinks {}
foreach iterm [$core_net getITerms] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend ctrl_sinks $iterm
    }
}
set ctrl_net [new_net clk_ctrl]
foreach iterm $ctrl_sinks {
    $iterm disconnect
    $iterm connect $ctrl_net
}
lassign [clear_of_macros {*}[sink_center $ctrl_sinks]] ctrl_x ctrl_y
dict set gate_location CTRL [list $ctrl_x $ctrl_y]
puts [format "gate %-6s %-20s at %7.2f %7.2f  %5d sinks" CTRL clk_ctrl_gate $ctrl_x $ctrl_y [llength $ctrl_sinks]]

# ----------------------------------------------------------------------------
# Trunk, junction and branches
# ----------------------------------------------------------------------------

# The trunk runs from the pin down the gap between the covariance pairs to
# the junction just under them.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_top [expr {[$pin_box yMin] / double($dbu) - 3.0}]
set cov_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_cov_(a1|b0)\.} [$inst getName]]} {
        set cov_bottom [expr {min($cov_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
if {$cov_bottom > 1e8} {
    error "covariance macros u_cov_a1 and u_cov_b0 not found"
}
set junction_y [expr {$cov_bottom - 6.0}]

set trunk_buffer BUFx16f_ASAP7_75t_$main_vt
# The trunk buffer at the pin drives the trunk wire and the branch buffers
# at the junction, with no repeater between.
set trunk_net [new_net clk_trunk]
new_buffer clk_trunk_buffer $trunk_buffer $trunk_x $trunk_top $core_net $trunk_net
set junction_net $trunk_net

set branch_step 2.0
set branch_index 0
foreach region {ACT_A ACT_B COV SOLVE CAP CTRL} {
    set branch_net [new_net clk_branch_[string tolower $region]]
    set x [expr {$trunk_x + ($branch_index - 2.5) * $branch_step}]
    new_buffer clk_branch_buffer_[string tolower $region] BUFx12f_ASAP7_75t_$main_vt \
        $x [expr {$junction_y - 2.0}] $junction_net $branch_net
    if {$region eq "CTRL"} {
        new_buffer clk_ctrl_gate BUFx4f_ASAP7_75t_$main_vt $ctrl_x $ctrl_y $branch_net $ctrl_net
    } else {
        set gate [$block findInst [dict get $regions $region]]
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $branch_net
    }
    incr branch_index
}
if {[llength [$core_net getITerms]] != 1} {
    error "clk_core still has [llength [$core_net getITerms]] loads besides the trunk"
}

detailed_placement
foreach name {clk_trunk_buffer} {
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Branch matching
# ----------------------------------------------------------------------------

# Each branch is measured at its gate's clock pin. Short branches first get
# whole buffers in front of the gate, then their branch buffer is sized to
# land closest to the longest branch.
proc branch_end {region} {
    if {$region eq "CTRL"} {
        return clk_ctrl_gate/A
    }
    return [dict get $::regions $region]/CLK
}

proc branch_arrival {region} {
    set arrival [get_property [get_pins [branch_end $region]] arrival_max_rise]
    if {$arrival eq ""} {
        error "no arrival at [branch_end $region]"
    }
    return $arrival
}

proc branch_arrivals {} {
    set arrivals {}
    foreach region {ACT_A ACT_B COV SOLVE CAP CTRL} {
        dict set arrivals $region [branch_arrival $region]
    }
    return $arrivals
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [branch_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
puts "branch arrivals as placed (ps): $arrivals"

set delay_step 28.0
dict for {region arrival} $arrivals {
    set count [expr {int(($latest - $arrival + 8.0) / $delay_step)}]
    for {set index 0} {$index < $count} {incr index} {
        set end [branch_end $region]
        set pin_iterm [$block findITerm $end]
        set net [$pin_iterm getNet]
        set delayed [new_net [$net getName]_delay$index]
        set box [[$pin_iterm getInst] getBBox]
        $pin_iterm disconnect
        $pin_iterm connect $delayed
        new_buffer [$net getName]_delay_buffer$index BUFx2_ASAP7_75t_$main_vt \
            [expr {[$box xMin] / double($dbu) - 1.5}] [expr {[$box yMin] / double($dbu)}] $net $delayed
    }
}
detailed_placement
estimate_parasitics -placement
set arrivals [branch_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
puts "branch arrivals with delay buffers (ps): $arrivals"

# A weak branch buffer on a long wire is fast on one RC estimate and slow on
# the next, so branch buffers stay strong and the fine match is made by the
# last delay buffer beside the gate, or by the branch buffer where a branch
# has none.
set branch_sizes {BUFx16f BUFx12f BUFx8 BUFx6f}
set delay_sizes {BUFx6f BUFx4 BUFx3 BUFx2}
foreach region {ACT_A ACT_B COV SOLVE CAP CTRL} {
    set buffer [$block findInst clk_branch_buffer_[string tolower $region]]
    set sizes $branch_sizes
    set end_net [[$block findITerm [branch_end $region]] getNet]
    set last_delay [clock_driver $end_net]
    if {[string match *_delay_buffer* [$last_delay getName]]} {
        set buffer $last_delay
        set sizes $delay_sizes
    }
    set best_master ""
    set best_error 1e9
    foreach size $sizes {
        $buffer swapMaster [master ${size}_ASAP7_75t_$main_vt]
        set error [expr {abs($latest - [branch_arrival $region])}]
        if {$error < $best_error} {
            set best_error $error
            set best_master ${size}_ASAP7_75t_$main_vt
        }
    }
    $buffer swapMaster [master $best_master]
}
set arrivals [branch_arrivals]
puts "branch arrivals matched (ps): $arrivals"
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
puts [format "branch spread %.1f ps" $spread]
detailed_placement
unset_propagated_clock [all_clocks]

# Trunk and branches keep double spacing on every clock layer. Double width
# is not legal on ASAP7, whose width tables on M4 to M7 skip it and whose
# deck rejects even multiples of the least width.
create_ndr -name clock_trunk -spacing {M4:M7 0.064}
foreach net [$block getNets] {
    if {[regexp {^clk_(core|trunk|junction|branch_)} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# ----------------------------------------------------------------------------
# Regional trees
# ----------------------------------------------------------------------------

# The tree builder clusters the leaves itself. Fixed clusters of 20 within
# 40 um (run route2, tree stage) gave BUFx16f leaves of 56 ps and no fewer
# levels in COV. A second run of the tree builder in one session stops with
# CTS-0065, so every tap is built in this one.
set tap_nets {clk_act_a clk_act_b clk_cov clk_solve clk_cap clk_ctrl clk_orx pclk}
clock_tree_synthesis \
    -clk_nets $tap_nets \
    -root_buf BUFx12f_ASAP7_75t_$main_vt \
    -buf_list [list BUFx4_ASAP7_75t_$main_vt BUFx8_ASAP7_75t_$main_vt BUFx12f_ASAP7_75t_$main_vt] \
    -sink_clustering_enable \
    -balance_levels
report_cts

# The tree builder leaves the few registers of clk_orx on the long wires of
# its upper levels (run route1: 88 ps of clock-pin slew at TT against 60), so
# each such net gets leaf buffers beside its registers.
puts "clk_orx leaf buffers: [add_leaf_buffers clk_orx 8 BUFx4_ASAP7_75t_$main_vt]"

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each macro clock pin joins the input net of the nearest leaf buffer of its
# region, so it is clocked one buffer ahead of the registers beside it.
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    set best ""
    set best_distance 1e18
    set box [[$iterm getInst] getBBox]
    set macro_x [expr {[$box xMin]}]
    set macro_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach net [region_nets $root_name] {
        set driver [clock_driver $net]
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            continue
        }
        set leaf 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            continue
        }
        set driver_box [$driver getBBox]
        set distance [expr {abs([$driver_box xMin] - $macro_x) + abs([$driver_box yMin] - $macro_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $driver
        }
    }
    if {$best eq ""} {
        set target [$block findNet $root_name]
    } else {
        set target [[$best findITerm A] getNet]
    }
    $iterm connect $target
    puts [format "macro pin %-28s on %-32s (leaf buffer %.1f um away)" \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$target getName] [expr {$best_distance / double($dbu)}]]
}

detailed_placement
write_db $build_dir/4_1_tree.odb
