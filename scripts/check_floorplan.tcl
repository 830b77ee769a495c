# ============================================================================
# check_floorplan.tcl  Placed database against the floorplan targets
# ============================================================================

# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_ODB naming
# the placed database and CHECK_FLOORPLAN_ODB the floorplan one (defaults:
# those of the build).

source flow/settings.tcl

set odb_file [setting_from_env CHECK_ODB $build_dir/3_place.odb]
set floorplan_file [setting_from_env CHECK_FLOORPLAN_ODB $build_dir/2_1_floorplan.odb]
read_db $odb_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc verdict {ok what} {
    if {$ok} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

# Tolerances
set utilization_tolerance 1.0
set aspect_tolerance      0.02
set grid_tolerance        0.001
set abut_limit            0.27

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $core_aspect) <= $aspect_tolerance * $core_aspect}] \
    [format "outline %.3f x %.3f um, %.3f:1, long side east-west" $core_width $core_height $aspect]

# Starting utilization is that of the floorplan: the netlist at scan size,
# taps and macros. Placement adds port buffers and repair on top.
proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
verdict [expr {[$floorplan_core dx] == [$core dx] && [$floorplan_core dy] == [$core dy]}] \
    "floorplan and placed outlines agree"
set core_area [expr {$core_width * $core_height}]
set start_utilization [expr {100.0 * [cell_area $floorplan_block] / $core_area}]
set placed_utilization [expr {100.0 * [cell_area $block] / $core_area}]
verdict [expr {abs($start_utilization - 100.0 * $core_utilization) <= $utilization_tolerance}] \
    [format "starting utilization %.2f%% (target %.0f%% +- %.1f)" $start_utilization [expr {100.0 * $core_utilization}] $utilization_tolerance]
puts [format "info  placed utilization %.2f%%" $placed_utilization]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict [expr {[llength $macros] == 10}] "[llength $macros] macros"

set pin_pitch [expr {round($macro_pin_pitch * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    verdict [expr {$orient in {R0 MY MX R180}}] "$name orientation $orient"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"

    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict $inside "$name inside the core"

    # y on the M4 tracks that the pins use, x on the site grid unless flush
    # with the east edge
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set on_x [expr {([$box xMin] - [$core xMin]) % $site_width == 0 || [$box xMax] == [$core xMax]}]
    set on_y [expr {[$box yMin] % $pin_pitch == 0 || [$box yMax] % $pin_pitch == 0}]
    verdict [expr {$on_x && $on_y}] "$name on the placement grid"

    # An edge closer than the minimum gap must be met exactly, or within one
    # pin track where the macro height is no whole number of tracks.
    foreach {edge gap limit} [list \
        west  [expr {[$box xMin] - [$core xMin]}] 0 \
        east  [expr {[$core xMax] - [$box xMax]}] 0 \
        south [expr {[$box yMin] - [$core yMin]}] $pin_pitch \
        north [expr {[$core yMax] - [$box yMax]}] $pin_pitch] {
        if {[um $gap] < $min_macro_gap} {
            verdict [expr {$gap <= $limit}] [format "%s flush with the %s edge (%.3f um)" $name $edge [um $gap]]
        }
    }
}

# Pairs that share rows or columns are abutted or at least the minimum gap
# apart. Diagonal neighbours leave whole rows between them.
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set dx [um [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
        set dy [um [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
        if {$dx < 0 && $dy < 0} {
            verdict 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            continue
        }
        if {$dx >= 0 && $dy >= 0} {
            continue
        }
        set gap [expr {max($dx, $dy)}]
        verdict [expr {$gap < $abut_limit || $gap >= $min_macro_gap - $grid_tolerance}] \
            [format "%s to %s: %.3f um" [[lindex $macros $i] getName] [[lindex $macros $j] getName] $gap]
    }
}

# Keep-outs: no row and no standard cell within the halo of a macro.
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
set row_intrusions 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
            incr row_intrusions
        }
    }
}
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
    }
    set c [$cell getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$c xMin] < [$box xMax] + $halo - 1 && [$c xMax] > [$box xMin] - $halo + 1
            && [$c yMin] < [$box yMax] + $halo - 1 && [$c yMax] > [$box yMin] - $halo + 1} {
            incr intruders
        }
    }
}
verdict [expr {$row_intrusions == 0}] "no row within $macro_halo um of a macro ($row_intrusions)"
verdict [expr {$intruders == 0}] "no cell within $macro_halo um of a macro ($intruders)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {box} {
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc expected_edge {name} {
    if {[string match tx_in_* $name]} { return west }
    if {[string match tx_out_* $name]} { return east }
    if {$name eq "clk_core"} { return north }
    return south
}

set wrong_side {}
set wrong_layer {}
set outside_window {}
set allowed_pin_layers [list $pin_layer_hor $pin_layer_ver]
set tx_in_low [expr {[um [$core yMin]] + [lindex $tx_in_window 0]}]
set tx_in_high [expr {[um [$core yMin]] + [lindex $tx_in_window 1]}]
set center_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge [pin_edge $box]
            if {$edge ne [expected_edge $name]} {
                lappend wrong_side "$name:$edge"
            }
            if {[[$box getTechLayer] getName] ni $allowed_pin_layers} {
                lappend wrong_layer $name
            }
            set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
            set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
            if {[string match tx_in_* $name] && ($y < $tx_in_low || $y > $tx_in_high)} {
                lappend outside_window $name
            }
            if {$name eq "clk_core" && abs($x - $center_x) > 2.0} {
                lappend outside_window $name
            }
        }
    }
}
verdict [expr {![llength $wrong_side]}] "$signal_pins signal pins on their edges [lrange $wrong_side 0 4]"
verdict [expr {![llength $wrong_layer]}] "signal pins on $allowed_pin_layers [lrange $wrong_layer 0 4]"
verdict [expr {![llength $outside_window]}] "tx_in within y $tx_in_window um, clk_core at the north centre [lrange $outside_window 0 4]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signal routing stops at M7, and M8 and M9 carry only the supplies, whose
# pins are on M9.
set top_signal [lindex $signal_layers end]
set top_clock [lindex $clock_layers end]
verdict [expr {$top_signal eq "M7" && $top_clock eq "M7"}] "flow routes signals and clocks up to $top_signal and $top_clock"

proc wire_layers {wire} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION} {
            lappend layers [[$decoder getLayer] getName]
        }
    }
    return $layers
}

set high_signal_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach layer [wire_layers [$net getWire]] {
        if {$layer in {M8 M9}} {
            incr high_signal_wires
        }
    }
}
verdict [expr {$high_signal_wires == 0}] "no signal wire on M8 or M9 ($high_signal_wires)"

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    verdict [expr {$layers eq "M9"}] "$net_name pins on [join $layers {, }]"
}

puts [format "%d checks failed" $failures]
if {$failures} {
    exit 1
}
