# ============================================================================
# eco_apply.tcl  Timing repair on the routed database, by threshold-voltage
#                swaps: second session, which applies them
# ============================================================================
#
# Opens the routed database again and swaps each cell that eco.tcl chose
# (eco/swaps.txt) with OpenDB's swapMaster, which keeps every wire. Then
# the drivers of pins over the slew limit are swapped from LVT to SLVT,
# whose stronger drive shortens the edge, for up to four rounds, and the
# clock buffers on the capture side of hold misses likewise. The wires are
# unchanged, so the extraction of the first session serves.

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/scripts/session.tcl
source flow/scripts/corners.tcl
open_stage_corners [setting_from_env ECO_INPUT $build_dir/5_2_route.odb]

set report_dir $build_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $build_dir/eco

proc wired_nets {} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}
set wired [wired_nets]

# One swap between flavours of one outline
proc swap_cell {inst master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "eco: [$old getName] and $master_name differ in outline"
    }
    if {![$inst swapMaster $master]} {
        error "eco: swapMaster failed on [$inst getName]"
    }
}

set setup_swaps 0
set in [open $eco_dir/swaps.txt]
foreach line [split [string trim [read $in]] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "eco: swaps.txt does not fit the database at $line"
    }
    swap_cell $inst $new
    incr setup_swaps
}
close $in

set ::clock_tree_built 1
read_constraints $sdc_func
read_spef -corner slow $eco_dir/eco.spef
read_spef -corner fast $eco_dir/eco.spef

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

proc slew_violators {} {
    set file $::report_dir/eco_slew_check.txt
    report_check_types -max_slew -violators -digits 2 > $file
    set in [open $file]
    set pins {}
    foreach line [split [read $in] "\n"] {
        if {[string match "*(VIOLATED)" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    close $in
    return $pins
}

set slew_swaps 0
for {set round 1} {$round <= 4} {incr round} {
    set pins [slew_violators]
    set done 0
    foreach name $pins {
        set pin [get_pins [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction==output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            set master [[$inst getMaster] getName]
            if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] && [$db findMaster $twin] ne "NULL"} {
                swap_cell $inst $twin
                incr slew_swaps
                incr done
            }
        }
    }
    puts [format "eco: slew round %d: %d pins over, %d drivers swapped" $round [llength $pins] $done]
    if {$done == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# Hold, by faster clock buffers on the capture side
# ----------------------------------------------------------------------------

# Threshold swaps cannot slow a data path, but they can make a capture clock
# earlier (run signoff1: hold -7.5 ps at FF where the capture clock arrived
# 72.4 ps after the launch clock in the COV tree). For each path at FF with
# less hold slack than the target below, the LVT clock buffers that clock
# the capture pin but not the launch register are swapped to SLVT; from a
# port, only the capture register's leaf buffer. A round stands only if the
# worst hold improves and the worst setup stays at or above the lesser of
# its value before and the setup margin of eco.tcl; otherwise it is undone
# and the repair stops.
#
# The target is above zero because hold read at the top level, with the
# block's own views or flat, can be a few ps worse than in the block alone.
set eco_hold_target 3.0
set eco_setup_floor 2.0
proc clock_ancestors {iterm} {
    set chain {}
    if {$iterm eq ""} {
        return {}
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver [$load getInst]
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        lappend chain $driver
        set master [[$driver getMaster] getName]
        if {[regexp {^BUF} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $chain
}

# Clock pins (inputs on clock nets) of the cell of a path's end pin
proc clock_iterms {pin} {
    if {[get_property $pin is_port]} {
        return {}
    }
    set found {}
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend found $iterm
        }
    }
    return $found
}

proc worst_hold {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
proc worst_setup {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
    set hold_before [worst_hold]
    set setup_before [worst_setup]
    if {$hold_before >= $eco_hold_target} {
        break
    }
    set candidates {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_target \
                          -group_path_count 1000 -endpoint_path_count 1] {
        set launch_side {}
        foreach iterm [clock_iterms [get_property $path_end startpoint]] {
            set launch_side [concat $launch_side [clock_ancestors $iterm]]
        }
        # The capture pin is the clock pin whose tree meets the launch's;
        # from a port, the only one.
        set capture_side {}
        foreach iterm [clock_iterms [get_property $path_end endpoint]] {
            set chain [clock_ancestors $iterm]
            if {![llength $launch_side]} {
                set capture_side [lrange $chain 0 0]
                break
            }
            foreach buffer $chain {
                if {$buffer in $launch_side} {
                    set capture_side $chain
                    break
                }
            }
            if {[llength $capture_side]} {
                break
            }
        }
        foreach buffer $capture_side {
            if {$buffer in $launch_side} {
                break
            }
            set master [[$buffer getMaster] getName]
            if {[regexp {^BUF.*_ASAP7_75t_L$} $master] && $buffer ni $candidates} {
                lappend candidates $buffer
            }
        }
    }
    if {![llength $candidates]} {
        puts "eco: hold round $round: no LVT clock buffer on the capture side of any miss"
        break
    }
    set swapped {}
    foreach buffer $candidates {
        set master [[$buffer getMaster] getName]
        regsub {_L$} $master {_SL} twin
        swap_cell $buffer $twin
        lappend swapped [list $buffer $master]
    }
    set hold_after [worst_hold]
    set setup_after [worst_setup]
    puts [format "eco: hold round %d: %d capture clock buffers to SLVT, hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" \
        $round [llength $swapped] $hold_before $hold_after $setup_before $setup_after]
    if {$hold_after <= $hold_before || $setup_after < min($setup_before, $eco_setup_floor)} {
        foreach entry $swapped {
            lassign $entry buffer master
            swap_cell $buffer $master
        }
        puts "eco: hold round $round undone"
        break
    }
    incr hold_swaps [llength $swapped]
    foreach entry $swapped {
        puts "eco: hold swap [[lindex $entry 0] getName] [lindex $entry 1]"
    }
}

if {[wired_nets] != $wired} {
    error "eco: nets with wires changed from $wired to [wired_nets]"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set line [format "%-8s setup %7.1f ps  TNS %9.1f ps  hold %7.1f ps  TNS %9.1f ps" $label $setup \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold \
        [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $line
    return $line
}

set in [open $eco_dir/routed_slack.txt]
set summary [list [string trim [read $in]]]
close $in
lappend summary [report_slack eco]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/eco_after_max.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
    > $report_dir/eco_after_min.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt

set report [open $report_dir/eco_summary.txt w]
puts $report [join $summary "\n"]
puts $report [format "%d cells swapped for setup, %d for slew and %d clock buffers for hold, between LVT and SLVT; %d nets keep their wires" \
    $setup_swaps $slew_swaps $hold_swaps $wired]
close $report
puts [format "eco: %d swaps for setup, %d for slew, %d for hold" $setup_swaps $slew_swaps $hold_swaps]

write_db $build_dir/5_3_eco.odb
