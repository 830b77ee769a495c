# ============================================================================
# eco_clock_apply.tcl  Clock-pin moves judged against slack and made
# ============================================================================
#
# Reads the moves of eco_clock_select.tcl (eco/clock_moves.txt). A move
# changes its register's clock arrival by the given amount at TT. It stands
# only where the register's slack covers that change: an earlier clock
# takes from the setup slack into the register and from the hold slack of
# the paths it launches, a later clock the other way round. Setup is read
# at SS and hold at FF on the extraction of the first session, with
# scan_en free so that shift paths count too; the change at TT is scaled by
# 1.5 for SS, and each side keeps a margin.
#
# The same session repairs the hold misses that the routed wires left on
# the data side (below: data-side hold repair). Every change of the stage's
# routing, clock moves and delay cells alike, goes through one detailed
# routing session.
#
# The moved pins' old and new leaf nets lose their wires and are routed
# again by the global router here. A leaf left without a register loses
# its buffer, and the net above it is routed again instead. The database goes to eco/clock_moved.odb
# and the changed nets' names to eco/clock_nets.txt, and the detailed router
# runs on them in a session of its own (eco_clock_route.tcl).

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/scripts/session.tcl
source flow/scripts/corners.tcl

set eco_input [setting_from_env ECO_INPUT $build_dir/5_2_route.odb]
set eco_dir $build_dir/eco
set report_dir $build_dir/reports

# Margins in ps kept on each side of a moved register after the change of
# its clock arrival
set clock_move_setup_margin 3.0
set clock_move_hold_margin 2.0
set clock_move_ss_scale 1.5

# Data-side hold repair: an endpoint whose hold slack at FF (scan_en free)
# is under the target gets delay cells ahead of it, one at a time, up to
# the count below, while its setup slack at SS stays over the floor. The
# target leaves room for the change of extraction after routing and for the
# 4 to 6 ps that a flat top may read worse (doc/integration.rst, section 8).
set eco_hold_target 7.0
set eco_hold_setup_floor 30.0
set eco_hold_cell BUFx2_ASAP7_75t_$main_vt
set eco_hold_cells_max 3
# The changed nets keep no extracted wires, so the slack read after a cell
# goes in leaves out the routed wire from the driver to the pin. In run
# signoff11 that read 4.19 -> -7.31 ps ahead of u_vec_0.u_rf/raddr_in[0],
# and in a trial on its routed database u_capture.apb_rd_valid_reg/SI read
# 1.14 ps before a cell and -13.67 ps with the cell taken out again, on the
# same connections as before, only without the wire. The cell stands at the
# pin, so the wire to it stays that wire, and each cell's effect is taken
# as its own delay: at the fast corner for hold, at the slow one for setup.
# A clock move changes the arrival of every register left on its source
# and target leaves, since the leaf nets are routed again with other loads
# (run signoff9: seven registers moved off clk_cov_leaf394, and the launch
# register that stayed on it was clocked 11.5 ps earlier, with 3.7 ps less
# clock-to-output; its path to carry[24]_reg/SI went from 19.85 to 2.83 ps).
# The extraction here holds the wires before the moves, so hold paths
# launched or captured on a changed leaf get this much more target.
set eco_hold_leaf_margin 20.0
set eco_hold_endpoints_max 200

open_stage_corners $eco_input
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports $scan_enable_port]
read_spef -corner slow $eco_dir/clock.spef
read_spef -corner fast $eco_dir/clock.spef

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc pin_slack {pin min_max} {
    set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e6
    }
    return $slack
}

# Delay of a buffer from its input to its output: the least of the rising
# and falling arcs on early arrivals (the fast corner), the largest on late
# ones (the slow corner).
proc cell_delay {name min_max} {
    set delays {}
    foreach edge {rise fall} {
        set in [get_property [get_pins $name/A] arrival_${min_max}_$edge]
        set out [get_property [get_pins $name/Y] arrival_${min_max}_$edge]
        if {$in eq "" || $out eq "" || $in eq "INF" || $out eq "INF"} {
            error "eco clock: no $min_max arrival through $name"
        }
        lappend delays [expr {$out - $in}]
    }
    if {$min_max eq "min"} {
        return [tcl::mathfunc::min {*}$delays]
    }
    return [tcl::mathfunc::max {*}$delays]
}

# Worst slack into a register (its data, scan and enable inputs) and of the
# paths it launches
proc register_slacks {inst_name min_max} {
    set into 1e6
    set from 1e6
    set cell [get_cells $inst_name]
    if {[llength $cell] != 1} {
        error "eco clock: no single register $inst_name"
    }
    foreach pin [get_pins -of_objects $cell] {
        set name [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        if {$direction eq "input" && $name ne "CLK"} {
            set into [expr {min($into, [pin_slack $pin $min_max])}]
        } elseif {$direction eq "output"} {
            set from [expr {min($from, [pin_slack $pin $min_max])}]
        }
    }
    return [list $into $from]
}

set moves {}
set in [open $eco_dir/clock_moves.txt]
foreach line [split [string trim [read $in]] "\n"] {
    if {$line ne ""} {
        lappend moves $line
    }
}
close $in

set accepted {}
set report_lines {}
foreach line $moves {
    lassign $line pin_name from to slew delta distance
    set inst_name [file dirname $pin_name]
    lassign [register_slacks $inst_name max] setup_into setup_from
    lassign [register_slacks $inst_name min] hold_into hold_from
    set change [expr {abs($delta)}]
    if {$delta < 0} {
        set setup_left [expr {$setup_into - $clock_move_ss_scale * $change}]
        set hold_left [expr {$hold_from - $change}]
    } else {
        set setup_left [expr {$setup_from - $clock_move_ss_scale * $change}]
        set hold_left [expr {$hold_into - $change}]
    }
    set ok [expr {$setup_left >= $clock_move_setup_margin && $hold_left >= $clock_move_hold_margin}]
    lappend report_lines [format "%-8s %-48s %s -> %s  slew %.1f ps  change %+.1f ps  setup left %.1f ps  hold left %.1f ps" \
        [expr {$ok ? "moved" : "kept"}] $pin_name $from $to $slew $delta $setup_left $hold_left]
    if {$ok} {
        lappend accepted [list $inst_name $from $to]
    }
}
foreach line $report_lines {
    puts "eco clock: $line"
}

# ----------------------------------------------------------------------------
# Data-side hold repair: selection
# ----------------------------------------------------------------------------

# Run signoff8: global-route repair with a 12 ps margin left +12.0 ps, and
# the routed wires left -1.8 ps at FF on the scan shift path
# u_cov.u_lane1.shift_2_reg/QN -> u_cov.u_lane0.u_mult_ir.sum[10]_reg/SI,
# whose capture clock arrives 39.9 ps after its launch. The ECO hold round
# of eco_apply.tcl swaps capture-side LVT clock buffers, and the clk_core
# tree is SLVT throughout, so it had nothing to swap. The endpoints are
# chosen here, on the extraction of the routed wires, before any change of
# this session.
# The path ends are read before any other query, which would free them.
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_target \
                      -group_path_count $eco_hold_endpoints_max -endpoint_path_count 1] {
    lappend hold_pins [get_full_name [$path_end pin]]
}
# Registers clocked by a leaf that a move changes, and the hold endpoints
# of the paths they launch or capture under the raised target
set leaf_target [expr {$eco_hold_target + $eco_hold_leaf_margin}]
set changed_leaves {}
foreach entry $accepted {
    lassign $entry inst_name from to
    dict set changed_leaves $from 1
    dict set changed_leaves $to 1
}
set leaf_registers {}
foreach name [dict keys $changed_leaves] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend leaf_registers [string map {\\ {}} [[$iterm getInst] getName]]
        }
    }
}
set leaf_pins {}
foreach register $leaf_registers {
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $leaf_target \
                          -from [get_cells $register] -group_path_count 100 -endpoint_path_count 1] {
        lappend leaf_pins [get_full_name [$path_end pin]]
    }
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $leaf_target \
                          -to [get_cells $register] -group_path_count 100 -endpoint_path_count 1] {
        lappend leaf_pins [get_full_name [$path_end pin]]
    }
}
set leaf_pins [lsort -unique $leaf_pins]
puts [format "eco clock: %d registers on %d changed leaves, %d of their hold endpoints under %.1f ps" \
    [llength $leaf_registers] [dict size $changed_leaves] [llength $leaf_pins] $leaf_target]

set hold_ends {}
foreach pin_name [lsort -unique [concat $hold_pins $leaf_pins]] {
    set pin [get_pins $pin_name]
    set target [expr {$pin_name in $leaf_pins ? $leaf_target : $eco_hold_target}]
    lappend hold_ends [list $pin_name [pin_slack $pin min] [pin_slack $pin max] $target]
}
if {[llength $hold_ends] >= $eco_hold_endpoints_max} {
    error "eco clock: $eco_hold_endpoints_max or more hold endpoints under $eco_hold_target ps; repair hold before routing"
}
puts [format "eco clock: %d hold endpoints at FF: %d under %.1f ps, and %d on changed leaves under %.1f ps" \
    [llength $hold_ends] [llength $hold_pins] $eco_hold_target [llength $leaf_pins] $leaf_target]

set changed {}
set hold_lines {}
set hold_cells {}
if {[llength $accepted] || [llength $hold_ends]} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Data-side hold repair: delay cells
# ----------------------------------------------------------------------------

# Each endpoint's pin gets a delay cell at the pin, and the next one goes
# ahead of the pin again, while the estimate of hold (above: the cells'
# delays added to the extracted figure) is under the target and that of
# setup over the floor. The ECO stage's last session (eco.tcl) reads hold
# on the routed and extracted wires.
foreach end $hold_ends {
    lassign $end pin_name hold_before setup_before target
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
        lappend hold_lines [format "kept     %-56s hold %6.2f ps  setup %7.2f ps  not a single pin" \
            $pin_name $hold_before $setup_before]
        continue
    }
    set load_iterm [sta::sta_to_db_pin $pin]
    set count 0
    set hold $hold_before
    set setup $setup_before
    while {$hold < $target && $setup >= $eco_hold_setup_floor && $count < $eco_hold_cells_max} {
        set from_net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
        # The cell stands at the pin, not at the instance's centre, which
        # for a macro lies deep inside it.
        lassign [$load_iterm getAvgXY] placed pin_x pin_y
        if {!$placed} {
            error "eco clock: no pin shape for $pin_name"
        }
        set x [expr {$pin_x / double($dbu)}]
        set y [expr {$pin_y / double($dbu)}]
        # insert_buffer appends a number to the names it is given.
        set sta_buffer [insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -location [list $x $y] \
                            -buffer_name eco_hold_buf -net_name eco_hold_net]
        if {$sta_buffer eq ""} {
            error "eco clock: insert_buffer made no cell ahead of $pin_name"
        }
        set buffer [sta::sta_to_db_inst $sta_buffer]
        set name [get_full_name $sta_buffer]
        set hold [expr {$hold + [cell_delay $name min]}]
        set setup [expr {$setup - [cell_delay $name max]}]
        lappend hold_cells [$buffer getName]
        dict set changed $from_net 1
        dict set changed [[[$buffer findITerm Y] getNet] getName] 1
        incr count
    }
    set state [expr {$count ? "repaired" : "kept"}]
    lappend hold_lines [format "%-8s %-56s hold %6.2f -> %6.2f ps  setup %7.2f -> %7.2f ps (estimates)  %d cells  target %.1f" \
        $state $pin_name $hold_before $hold $setup_before $setup $count $target]
}
foreach line $hold_lines {
    puts "eco clock: hold $line"
}

# The delay cells stand where they were put, over other cells. They are
# placed legally with every other cell locked, so that nothing else moves,
# and the others get their status back.
if {[llength $hold_cells]} {
    set statuses {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $hold_cells} {
            $inst setPlacementStatus PLACED
            continue
        }
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $statuses $name] && [$inst getPlacementStatus] ne [dict get $statuses $name]} {
            $inst setPlacementStatus [dict get $statuses $name]
        }
    }
    foreach name $hold_cells {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts [format "eco clock: %s placed at (%.3f, %.3f)" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

if {[llength $accepted]} {
    foreach entry $accepted {
        lassign $entry inst_name from to
        # The database keeps the brackets of a name escaped, so the
        # register is found through the timing graph.
        set cell [get_cells $inst_name]
        set to_net [$block findNet $to]
        if {[llength $cell] != 1 || $to_net eq "NULL"} {
            error "eco clock: $inst_name or $to not in the database"
        }
        set inst [sta::sta_to_db_inst $cell]
        set iterm [$inst findITerm CLK]
        if {[[$iterm getNet] getName] ne $from} {
            error "eco clock: $inst_name/CLK is not on $from"
        }
        $iterm disconnect
        $iterm connect $to_net
        dict set changed $from 1
        dict set changed $to 1
    }
    # A leaf whose every register moved away is left with its buffer alone
    # (run signoff8: the four registers of clk_orx_leaf7, 69.6 to 72.1 ps,
    # all moved). Its buffer and net are removed, and the net above, which
    # lost that load, is routed again instead.
    set removed {}
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            continue
        }
        set driver [lindex [$net getITerms] 0]
        set buffer [$driver getInst]
        set input_net NULL
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set input_net [$iterm getNet]
            }
        }
        if {![regexp {_leaf_buffer[0-9]+(_split)?$} [$buffer getName]] || $input_net eq "NULL"} {
            error "eco clock: $name is left with its driver [$buffer getName] alone"
        }
        puts "eco clock: $name lost every register; [$buffer getName] removed, [$input_net getName] routed again"
        lappend removed [$buffer getName]
        dict unset changed $name
        dict set changed [$input_net getName] 1
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}
if {[llength $accepted] || [llength $hold_ends]} {
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}

set report [open $report_dir/eco_clock_apply.txt w]
puts $report "Moves of register clock pins between leaves (setup at SS, hold at FF, scan_en free)"
foreach line $report_lines {
    puts $report "  $line"
}
puts $report [format "%d of %d moves applied; %d leaf nets routed again" \
    [llength $accepted] [llength $moves] [dict size $changed]]
if {[llength $accepted]} {
    puts $report [format "%d leaf buffers left without a register removed: %s" [llength $removed] [join $removed " "]]
}
puts $report [format "Data-side hold repair: %d endpoints at FF (scan_en free), under %.1f ps or on changed leaves under %.1f ps, %d %s cells, setup floor %.1f ps at SS" \
    [llength $hold_ends] $eco_hold_target $leaf_target [llength $hold_cells] $eco_hold_cell $eco_hold_setup_floor]
foreach line $hold_lines {
    puts $report "  $line"
}
close $report
puts [format "eco clock: %d of %d moves applied, %d nets to route again" \
    [llength $accepted] [llength $moves] [dict size $changed]]

set out [open $eco_dir/clock_nets.txt w]
foreach name [dict keys $changed] {
    puts $out $name
}
close $out
write_db $eco_dir/clock_moved.odb
