# ============================================================================
# eco_clock_select.tcl  Clock-pin slew repair on the routed database: first
#                       session, which chooses the register clock pins to
#                       move to another leaf
# ============================================================================
#
# The sign-off limit on clock-pin slew (60 ps) is judged at TT, so this
# session loads the TT libraries alone. It extracts the routed wires (OpenRCX
# with the platform's rules, as the sign-off run extracts them) and lists
# every register clock pin whose slew at TT is over the target below.
#
# Run signoff2 met the limit everywhere except on two COV leaves, each of
# whose registers lay in two groups about 23 um apart (the tree stage halves
# a leaf's box at the median, which kept both groups on one leaf). The far
# group sat at the end of the leaf wire: 64.5 ps at TT against 30 ps at the
# near group, with the driver's own edge at 29 ps. A stronger or faster
# driver gave 62.5 ps (SLVT on the leaf and its parent), since the wire sets
# the edge. So a pin over the target moves to another leaf of the same
# gated region whose buffer is near and whose registers are clocked at
# about the same time. Candidates must be leaves of the same region, so no
# register changes its clock gate; moves that change a register's clock
# arrival are judged against its slack by eco_clock_apply.tcl.
#
# Writes eco/clock.spef (the extraction, also read by the second session)
# and eco/clock_moves.txt: one line per move, with the register pin, its
# leaf net, the chosen leaf net, the pin's slew and the arrival change at TT
# in ps.

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/scripts/session.tcl

set eco_input [setting_from_env ECO_INPUT $build_dir/5_2_route.odb]
set eco_dir $build_dir/eco
file mkdir $eco_dir
file mkdir $build_dir/reports
set report_dir $build_dir/reports

# Target in ps, under the sign-off limit of 60 ps at TT. The margin covers
# the change of extraction after the moved nets are routed again.
set clock_slew_target 55.0
# Farthest leaf buffer in um that a pin may move to
set clock_move_distance 20.0
# A leaf takes at most this many registers, the leaf size of the tree stage.
set clock_leaf_limit 24

set_thread_count $num_cores
suppress_message STA 1212
foreach lib [concat [stdcell_libs $main_vt TT] [stdcell_libs SL TT] $macro_libs] {
    read_liberty $lib
}
read_db $eco_input
set_layer_parasitics
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints $sdc_func

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $eco_dir/clock.spef
read_spef $eco_dir/clock.spef
set_propagated_clock [all_clocks]

proc sta_pin {iterm} {
    return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The clock gate (or CTRL's stand-in buffer, or the clock port's net) above
# a tree buffer: the region whose registers its leaf clocks.
proc region_of {buffer} {
    set inst $buffer
    while {1} {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [$inst getName] eq "clk_ctrl_gate"} {
            return [$inst getName]
        }
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst $driver
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Leaves: nets driven by a tree's leaf buffer, with their register clock pins
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {_leaf_buffer[0-9]+(_split)?$} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    if {![llength $registers]} {
        continue
    }
    set arrivals {}
    set worst 0.0
    foreach iterm $registers {
        set pin [sta_pin $iterm]
        lappend arrivals [get_property $pin arrival_max_rise]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    dict set leaves [$net getName] [dict create buffer $inst region [region_of $inst] \
        registers $registers worst $worst \
        arrival [expr {[tcl::mathfunc::max {*}$arrivals]}] center [center $inst]]
}
puts [format "eco clock: %d leaves" [dict size $leaves]]

# Every register clock pin over the target
set over {}
set worst_pin ""
set worst_slew 0.0
dict for {name leaf} $leaves {
    foreach iterm [dict get $leaf registers] {
        set pin [sta_pin $iterm]
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $clock_slew_target} {
            lappend over [list $iterm $name $slew [get_property $pin arrival_max_rise]]
        }
    }
}
puts [format "eco clock: worst register clock-pin slew at TT %.1f ps at %s; %d pins over %.1f ps" \
    $worst_slew $worst_pin [llength $over] $clock_slew_target]

# For each pin over the target, the leaf of its region, with room, no pin
# over the target and its buffer within reach, whose latest register arrival
# is nearest the pin's own. Ties go to the nearer buffer.
set moves {}
set unmoved {}
set added {}
foreach entry [lsort -real -decreasing -index 2 $over] {
    lassign $entry iterm from slew arrival
    set inst [$iterm getInst]
    lassign [center $inst] x y
    set region [dict get $leaves $from region]
    set best ""
    set best_key {}
    dict for {name leaf} $leaves {
        if {$name eq $from || [dict get $leaf region] ne $region
            || [dict get $leaf worst] > $clock_slew_target} {
            continue
        }
        set count [expr {[llength [dict get $leaf registers]] + ([dict exists $added $name] ? [dict get $added $name] : 0)}]
        if {$count >= $clock_leaf_limit} {
            continue
        }
        lassign [dict get $leaf center] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance > $clock_move_distance} {
            continue
        }
        set delta [expr {[dict get $leaf arrival] - $arrival}]
        set key [list [expr {abs($delta)}] $distance]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] - 0.5
            || ([lindex $key 0] < [lindex $best_key 0] + 0.5 && $distance < [lindex $best_key 1])} {
            set best $name
            set best_key $key
            set best_delta $delta
            set best_distance $distance
        }
    }
    set pin_name "[string map {\\ {}} [$inst getName]]/CLK"
    if {$best eq ""} {
        lappend unmoved [format "%s on %s: %.1f ps, no leaf of region %s within %.0f um with room" \
            $pin_name $from $slew $region $clock_move_distance]
        continue
    }
    dict incr added $best
    lappend moves [format "%s %s %s %.2f %.2f %.1f" $pin_name $from $best $slew $best_delta $best_distance]
}

set out [open $eco_dir/clock_moves.txt w]
foreach line $moves {
    puts $out $line
}
close $out

set report [open $report_dir/eco_clock_select.txt w]
puts $report "Clock-pin slew at TT on the routed database, target $clock_slew_target ps (sign-off limit 60 ps)"
puts $report [format "worst register clock pin %.1f ps at %s; %d pins over the target" $worst_slew $worst_pin [llength $over]]
puts $report "moves: pin, leaf net, new leaf net, slew ps, arrival change ps at TT, distance to the new leaf buffer um"
foreach line $moves {
    puts $report "  $line"
}
foreach line $unmoved {
    puts $report "  not moved: $line"
}
close $report
puts [format "eco clock: %d moves chosen, %d pins without a leaf to move to" [llength $moves] [llength $unmoved]]
