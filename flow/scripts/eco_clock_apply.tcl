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

open_stage_corners $eco_input
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports $scan_enable_port]
read_spef -corner slow $eco_dir/clock.spef
read_spef -corner fast $eco_dir/clock.spef

proc pin_slack {pin min_max} {
    set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e6
    }
    return $slack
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

set changed {}
if {[llength $accepted]} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    global_route -start_incremental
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
close $report
puts [format "eco clock: %d of %d moves applied, %d nets to route again" \
    [llength $accepted] [llength $moves] [dict size $changed]]

set out [open $eco_dir/clock_nets.txt w]
foreach name [dict keys $changed] {
    puts $out $name
}
close $out
write_db $eco_dir/clock_moved.odb
