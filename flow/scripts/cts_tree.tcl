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
set_wire_rc -signal -layer M3

# Clock nets are routed on M5 to M7 only, so their wires are estimated with
# M6's RC, a quarter of the platform's clock resistance.
set_wire_rc -clock -layer M6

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
# Gates at the junction
# ----------------------------------------------------------------------------

set regions {
    ACT_A u_cg_act_a.u_icg
    ACT_B u_cg_act_b.u_icg
    COV   u_cg_cov.u_icg
    SOLVE u_cg_solve.u_icg
    CAP   u_cg_cap.u_icg
}
set core_net [$block findNet clk_core]

# The gates and their enable registers were placed at the junction before
# the chains were stitched. Each gate takes the shared path's stronger master.
dict for {region gate_name} $regions {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "no regional gate $gate_name"
    }
    $gate swapMaster [master $clock_gate]
    set box [$gate getBBox]
    puts [format "gate %-6s %-20s at %7.2f %7.2f  %5d sinks" $region $gate_name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [llength [[[$gate findITerm GCLK] getNet] getITerms]]]
}

# CTRL has no gate. A buffer in its slot gives its tree the same start.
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
lassign [junction_slot CTRL] ctrl_x ctrl_y
puts [format "gate %-6s %-20s at %7.2f %7.2f  %5d sinks" CTRL clk_ctrl_gate $ctrl_x $ctrl_y [llength $ctrl_sinks]]

# ----------------------------------------------------------------------------
# Trunk and junction
# ----------------------------------------------------------------------------

# The trunk buffer at the pin drives the trunk wire down to one junction
# buffer, whose net clocks the five gates and the CTRL stand-in.
lassign [clock_junction] trunk_x trunk_top junction_y
set trunk_net [new_net clk_trunk]
new_buffer clk_trunk_buffer BUFx16f_ASAP7_75t_$clock_tree_vt $trunk_x $trunk_top $core_net $trunk_net
set junction_net [new_net clk_junction]
new_buffer clk_junction_buffer BUFx12f_ASAP7_75t_$clock_tree_vt [expr {$trunk_x - 0.6}] $junction_y \
    $trunk_net $junction_net
new_buffer clk_ctrl_gate BUFx4f_ASAP7_75t_$clock_tree_vt $ctrl_x $ctrl_y $junction_net $ctrl_net
dict for {region gate_name} $regions {
    set clock_pin [[$block findInst $gate_name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $junction_net
}
if {[llength [$core_net getITerms]] != 1} {
    error "clk_core still has [llength [$core_net getITerms]] loads besides the trunk"
}

# Trunk and junction keep double spacing on every clock layer. Double width
# is not legal on ASAP7, whose width tables on M4 to M7 skip it and whose
# deck rejects even multiples of the least width.
create_ndr -name clock_trunk -spacing {M4:M7 0.064}
foreach name {clk_core clk_trunk clk_junction} {
    assign_ndr -ndr clock_trunk -net $name
}

# ----------------------------------------------------------------------------
# Regional trees
# ----------------------------------------------------------------------------

set region_roots {
    COV   {u_cg_cov.u_icg GCLK}
    ACT_A {u_cg_act_a.u_icg GCLK}
    ACT_B {u_cg_act_b.u_icg GCLK}
    SOLVE {u_cg_solve.u_icg GCLK}
    CAP   {u_cg_cap.u_icg GCLK}
    CTRL  {clk_ctrl_gate Y}
}
# Levels above the second drive the long edges, and an edge longer than
# 100 um gets a BUFx24 repeater, which the balance below counts. Unsplit,
# COV's root edges of about 130 um read 103 ps of wire on global-route
# parasitics (run signoff7), and a long-wire repair after the tree added
# buffers that the balance never saw (run treevt).
set tree_masters [list BUFx8_ASAP7_75t_$clock_tree_vt BUFx16f_ASAP7_75t_$clock_tree_vt \
                      BUFx24_ASAP7_75t_$clock_tree_vt BUFx24_ASAP7_75t_$clock_tree_vt]
set leaf_sizes {24 20 16}
set repeater_length 100.0
set fanouts {8 7 6 5 4 3 2}
# Leaves wider than this span in um are split in two (split_wide_leaves).
set leaf_max_span 60.0

proc region_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# COV, the largest region, sets the depth. Every other region takes the
# largest leaf and fan-out that give it the same number of levels, so that
# the regions match without pad buffers.
set cov_net [[[$block findInst u_cg_cov.u_icg] findITerm GCLK] getNet]
set depth [tree_levels [llength [region_sinks $cov_net]] [lindex $leaf_sizes 0] [lindex $fanouts 0]]
puts "regional tree depth: $depth buffer levels"

dict for {region root} $region_roots {
    lassign $root driver_name pin_name
    set driver [$block findInst $driver_name]
    set net [[$driver findITerm $pin_name] getNet]
    set sinks [region_sinks $net]
    set shape ""
    foreach leaf_size $leaf_sizes {
        foreach fanout $fanouts {
            if {$shape eq "" && [tree_levels [llength $sinks] $leaf_size $fanout] == $depth} {
                set shape [list $leaf_size $fanout]
            }
        }
    }
    if {$shape eq ""} {
        error "$region: no leaf size and fan-out give $depth levels for [llength $sinks] sinks"
    }
    lassign $shape leaf_size fanout
    set box [$driver getBBox]
    set root_x [expr {[$box xMax] / double($dbu) + 0.1}]
    set root_y [expr {[$box yMin] / double($dbu)}]
    set levels [build_region_tree $net $sinks $leaf_size $fanout [$net getName] $root_x $root_y $tree_masters]
    set split [split_wide_leaves [$net getName] $leaf_max_span]
    set repeaters [add_repeaters [$net getName] $repeater_length BUFx24_ASAP7_75t_$clock_tree_vt]
    puts [format "tree %-6s %5d sinks  %3d leaves of at most %2d (%d split)  fan-out %d  %d levels  %2d repeaters" \
        $region [llength $sinks] [group_count [llength $sinks] $leaf_size] $leaf_size $split $fanout $levels $repeaters]
}

# The tree builder is kept for the two small clocks. A second run of it in
# one session stops with CTS-0065, so both are built in this one.
clock_tree_synthesis \
    -clk_nets {clk_orx pclk} \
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

# Each clk_core macro clock pin is driven by a BUFx12f of its own at the pin,
# fed from the input net of the leaf buffer nearest the pin. On that
# net a macro would be clocked one buffer ahead of the registers, and on the
# leaf's output net its 25 fF pin would make the leaf the latest of the
# block. The clk_orx macros stay on the input net of their leaf.
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    set best ""
    set best_distance 1e18
    set box [[$iterm getInst] getBBox]
    set macro_x [expr {[$box xMin]}]
    set macro_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$root_name ne "clk_orx"} {
        lassign [$iterm getAvgXY] placed macro_x macro_y
        if {!$placed} {
            error "no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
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
        # The macro hangs on the leaf's input net, so the wire that counts
        # runs from that net's driver to the pin. Run signoff11 chose the
        # leaf nearest the pin, 16.2 um from u_cov_b0.u_ram/clk, whose
        # driver stood 43 um away, and that wire took 50.5 ps (363.0 ps of
        # insertion, the latest clk_core sink).
        set parent [clock_driver [[$driver findITerm A] getNet]]
        if {$parent eq ""} {
            continue
        }
        set driver_box [$parent getBBox]
        set distance [expr {abs([$driver_box xMin] - $macro_x) + abs([$driver_box yMin] - $macro_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $driver
        }
    }
    if {$best eq ""} {
        set target [$block findNet $root_name]
    } elseif {$root_name eq "clk_orx"} {
        set target [[$best findITerm A] getNet]
    } else {
        # One buffer for each macro: two macros on one buffer would share
        # the wire between their pins.
        set macro_name [regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName] _]
        set macro_buffer [$block findInst [$best getName]_macro_$macro_name]
        if {$macro_buffer eq "NULL"} {
            lassign [clear_of_macros [expr {double($macro_x) / $dbu}] [expr {double($macro_y) / $dbu}]] x y
            set macro_buffer [new_buffer [$best getName]_macro_$macro_name BUFx12f_ASAP7_75t_$clock_tree_vt $x $y \
                [[$best findITerm A] getNet] [new_net [[[$best findITerm Y] getNet] getName]_macro_$macro_name]]
        }
        set target [[$macro_buffer findITerm Y] getNet]
    }
    $iterm connect $target
    puts [format "macro pin %-28s on %-32s (its driver %.1f um away)" \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$target getName] [expr {$best_distance / double($dbu)}]]
}

detailed_placement
[$block findInst clk_trunk_buffer] setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Junction report and CTRL stand-in
# ----------------------------------------------------------------------------

# The CTRL stand-in is sized to the mean delay of the gates.
proc output_arrival {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq ""} {
        error "no arrival at $name"
    }
    return $arrival
}

# A master swap drops the estimated parasitics of the cell's nets, which
# then time as bare pins, so the estimate is read back as SPEF and stays
# in place while the stand-in and the leaves below swap masters.
proc read_estimate {} {
    estimate_parasitics -placement -spef_file $::build_dir/4_1_tree_estimate.spef
    foreach corner {slow fast} {
        set spef_file $::build_dir/4_1_tree_estimate_$corner.spef
        read_spef -corner $corner $spef_file
        file delete $spef_file
    }
}

set_propagated_clock [all_clocks]
read_estimate
set gate_inputs {}
set gate_outputs {}
dict for {region gate_name} $regions {
    lappend gate_inputs [output_arrival $gate_name/CLK]
    lappend gate_outputs [output_arrival $gate_name/GCLK]
}
lappend gate_inputs [output_arrival clk_ctrl_gate/A]
set gate_mean 0.0
foreach arrival $gate_outputs {
    set gate_mean [expr {$gate_mean + $arrival / [llength $gate_outputs]}]
}
set stand_in [$block findInst clk_ctrl_gate]
set best_master ""
set best_error 1e9
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8} {
    $stand_in swapMaster [master ${size}_ASAP7_75t_$clock_tree_vt]
    set error [expr {abs([output_arrival clk_ctrl_gate/Y] - $gate_mean)}]
    if {$error < $best_error} {
        set best_error $error
        set best_master ${size}_ASAP7_75t_$clock_tree_vt
    }
}
$stand_in swapMaster [master $best_master]
puts [format "gate clock pins %.1f to %.1f ps, gate outputs %.1f to %.1f ps, CTRL stand-in %s %.1f ps" \
    [tcl::mathfunc::min {*}$gate_inputs] [tcl::mathfunc::max {*}$gate_inputs] \
    [tcl::mathfunc::min {*}$gate_outputs] [tcl::mathfunc::max {*}$gate_outputs] \
    $best_master [output_arrival clk_ctrl_gate/Y]]

# ----------------------------------------------------------------------------
# Leaf arrivals
# ----------------------------------------------------------------------------

proc register_latest {buffer} {
    set latest -1e9
    foreach net [region_nets [[[$buffer findITerm Y] getNet] getName]] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "CLK" || [[$inst getMaster] isBlock])} {
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                set latest [expr {max($latest, [output_arrival $pin])}]
            }
        }
    }
    return $latest
}

proc leaf_arrivals {buffers} {
    set arrivals {}
    foreach buffer $buffers {
        dict set arrivals [$buffer getName] [register_latest $buffer]
    }
    return $arrivals
}

proc spread_of {arrivals} {
    set values [dict values $arrivals]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set leaves {}
dict for {region root} $region_roots {
    lassign $root driver_name pin_name
    set net [[[$block findInst $driver_name] findITerm $pin_name] getNet]
    foreach tree_net [region_nets [$net getName]] {
        set buffer [clock_driver $tree_net]
        if {$buffer ne "" && [string match *_leaf_buffer* [$buffer getName]]} {
            lappend leaves $buffer
        }
    }
}
set arrivals [leaf_arrivals $leaves]
lassign [spread_of $arrivals] earliest latest
puts [format "leaves: %d, latest sink %.1f to %.1f ps as built" [llength $leaves] $earliest $latest]
foreach {name arrival} [lrange [lsort -stride 2 -index 1 -real -decreasing $arrivals] 0 15] {
    puts [format "  late leaf %-32s %.1f ps" $name $arrival]
}

# The latest leaves try a stronger buffer, which lowers the target.
set strong_master BUFx12f_ASAP7_75t_$clock_tree_vt
foreach buffer $leaves {
    set arrival [dict get $arrivals [$buffer getName]]
    if {$arrival > $latest - 5.0} {
        set built [[$buffer getMaster] getName]
        $buffer swapMaster [master $strong_master]
        if {[register_latest $buffer] > $arrival} {
            $buffer swapMaster [master $built]
        }
    }
}
set arrivals [leaf_arrivals $leaves]
lassign [spread_of $arrivals] earliest target
puts [format "leaves: latest sink %.1f to %.1f ps with the latest leaves strengthened" $earliest $target]

# ----------------------------------------------------------------------------
# Delay on early subtrees
# ----------------------------------------------------------------------------

# Sizing alone slows a near leaf by 25 ps at most, against a spread of over
# 100 ps, so early subtrees get chains of BUFx2 at their input. Each tree
# buffer takes whole BUFx2 delays of the least lateness of the leaves below
# it, less what its drivers already took, so that an early group is delayed
# once above its leaves rather than at each leaf.
set delay_master BUFx2_ASAP7_75t_$clock_tree_vt
set delay_count 0
set chains {}

proc tree_parent {buffer} {
    if {[string match *_root_buffer [$buffer getName]]} {
        return ""
    }
    set driver [clock_driver [[$buffer findITerm A] getNet]]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        return ""
    }
    return $driver
}

proc insert_delay {buffer count} {
    set input [$buffer findITerm A]
    set net [$input getNet]
    lassign [$buffer getLocation] x y
    set first ""
    for {set index 0} {$index < $count} {incr index} {
        set output [new_net clk_delay$::delay_count]
        set inst [new_buffer clk_delay_buffer$::delay_count $::delay_master \
                      [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $net $output]
        if {$first eq ""} {
            set first [$inst getName]
        }
        set net $output
        incr ::delay_count
    }
    $input disconnect
    $input connect $net
    lappend ::chains [list $first [$inst getName] $count]
}

# Delay of one BUFx2 in a chain at SS, taken from the chains once built.
proc chain_stage_delay {} {
    set total 0.0
    set stages 0
    foreach chain $::chains {
        lassign $chain first last count
        set total [expr {$total + [output_arrival $last/Y] - [output_arrival $first/A]}]
        incr stages $count
    }
    return [expr {$total / $stages}]
}

# The planned BUFx2 delay is on the high side, because a stage in front of
# a BUFx16f or BUFx24 takes up to 30 ps and a chain once placed is not
# shortened.
set stage_estimate 25.0
set lateness {}
set paths {}
foreach buffer $leaves {
    set late [expr {$target - [dict get $arrivals [$buffer getName]]}]
    set path {}
    for {set node $buffer} {$node ne ""} {set node [tree_parent $node]} {
        set name [$node getName]
        if {![dict exists $lateness $name] || [dict get $lateness $name] > $late} {
            dict set lateness $name $late
        }
        set path [linsert $path 0 $node]
    }
    lappend paths $path
}

# Allotment from the root down
set allotted {}
foreach path $paths {
    set above 0.0
    foreach node $path {
        set name [$node getName]
        if {![dict exists $allotted $name]} {
            dict set allotted $name [expr {max(0, int(floor(([dict get $lateness $name] - $above) / $stage_estimate)))}]
        }
        set above [expr {$above + [dict get $allotted $name] * $stage_estimate}]
    }
}
set delayed_nodes 0
dict for {name count} $allotted {
    if {$count > 0} {
        insert_delay [$block findInst $name] $count
        incr delayed_nodes
    }
}
read_estimate
set stage_delay [chain_stage_delay]
set arrivals [leaf_arrivals $leaves]
lassign [spread_of $arrivals] earliest latest
puts [format "delay chains: %d buffers on %d tree buffers, %.1f ps each, latest sink %.1f to %.1f ps" \
    $delay_count $delayed_nodes $stage_delay $earliest $latest]

# Leaves still early by more than half a stage take more at their input.
set before $delay_count
foreach buffer $leaves {
    set count [expr {int(round(($target - [dict get $arrivals [$buffer getName]]) / $stage_delay))}]
    if {$count > 0} {
        insert_delay $buffer $count
    }
}
read_estimate
set arrivals [leaf_arrivals $leaves]
lassign [spread_of $arrivals] earliest latest
puts [format "delay chains: %d more buffers at leaves, %d in all, latest sink %.1f to %.1f ps (target %.1f ps)" \
    [expr {$delay_count - $before}] $delay_count $earliest $latest $target]

unset_propagated_clock [all_clocks]

detailed_placement
write_db $build_dir/4_1_tree.odb
