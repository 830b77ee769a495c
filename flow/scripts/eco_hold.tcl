# ============================================================================
# eco_hold.tcl  Delay cells at hold endpoints of either sign-off mode
# ============================================================================
#
# The ECO stage repairs hold on the func constraints with scan_en free
# (eco_clock_apply.tcl), so shift paths are timed there with the func
# budgets, and the pin stage then adds clock buffers after it. In run
# signoff14 the sign-off run read hold in shift mode at -3.2 ps at FF and
# -1.6 ps at TT on two SE pins behind scan_en's port buffer
# (u_act_b.lane[1].u_lane.w_re_carry[11]_reg/SE: the shift constraints'
# scan_en input delay of 0 counts from the clk_core register nearest the
# mean arrival, 174.0 ps, and the capture clock came through the ACT_B tree
# at 197.7 ps), while func hold at FF read +7.1 ps.
#
# This stage reads the database of the pin stage with each mode's own
# constraints and one corner's libraries at a time, as the sign-off run
# does, and puts delay cells at the pin of each hold endpoint under the
# target. One corner at a time matters here: the constraints count the
# port budgets from the register nearest the mean clock arrival, and with
# SS and FF loaded together that register was another one, and shift hold
# at FF read -13.4 ps on the database that sign-off read at -3.2 ps (trial
# hold1 on run signoff14's database).
#
# The stage runs in these sessions:
#
#   HOLD_STEP=extract                    extracts the routed wires (OpenRCX
#       with the platform's rules, as the sign-off run extracts them) into
#       hold/eco/hold.spef
#   HOLD_STEP=select HOLD_MODE=m HOLD_CORNER=c, for the modes shift and
#       func and, in each, the corners FF, TT and SS in that order: reads
#       the extraction, puts in, in memory, the cells that the earlier
#       corners of the mode chose, and chooses more at the endpoints still
#       under the target, into hold/eco/cells_m.txt
#   HOLD_STEP=apply                      opens 5_4_pin.odb again, puts in the
#       chosen cells, places them legally with every other cell locked and
#       writes hold/eco/clock_moved.odb and hold/eco/clock_nets.txt, which
#       flow/scripts/eco_clock_route.sh then routes into 5_5_hold.odb.
#
# In a select session each endpoint's pin gets a delay cell at the pin, and
# the next one goes ahead of the pin again, while the estimate of hold (the
# cells' delays added to the extracted slack) is under the target and that
# of setup over the floor. A cell that an earlier corner chose is put in
# again only while the setup estimate of this corner stays over the floor,
# so the SS session, the last, can take cells back for setup. No session
# that extracts or reads an extraction writes a database: an extraction
# rewrites the wires of long nets in memory (run signoff14: the scan-enable
# net net22422 went from 581 wire segments to 121), and the router then met
# millions of markers on them. The apply session uses no timing; it puts in
# as many cells at each pin as the select sessions chose, the larger count
# where both modes chose the same pin.

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/scripts/session.tcl

set hold_dir   $build_dir/hold/eco
set report_dir $build_dir/reports
file mkdir $hold_dir
file mkdir $report_dir

set hold_input $build_dir/5_4_pin.odb
set hold_step  [setting_from_env HOLD_STEP select]
set hold_mode  [setting_from_env HOLD_MODE shift]

# Target at every corner, that of the ECO stage's data-side hold repair at
# FF: it leaves room for the change of extraction after the cells are
# routed.
set hold_target      7.0
set hold_setup_floor 30.0
set hold_cell        BUFx2_ASAP7_75t_$main_vt
set hold_cells_max   3
set hold_ends_max    50

proc cells_file {mode} {
    return $::hold_dir/cells_$mode.txt
}

# ----------------------------------------------------------------------------
# Extract
# ----------------------------------------------------------------------------

set spef $hold_dir/hold.spef
if {$hold_step eq "extract"} {
    open_stage $hold_input
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
}

# ----------------------------------------------------------------------------
# Select: one mode and one corner
# ----------------------------------------------------------------------------

if {$hold_step eq "select"} {
    set hold_corner [setting_from_env HOLD_CORNER FF]
    if {$hold_mode ni {func shift} || $hold_corner ni {SS TT FF}} {
        error "eco hold: HOLD_MODE is func or shift and HOLD_CORNER SS, TT or FF, not '$hold_mode' '$hold_corner'"
    }
    if {![file isfile $spef]} {
        error "eco hold: no extraction $spef; run HOLD_STEP=extract first"
    }
    set_thread_count $num_cores
    suppress_message STA 1212
    foreach lib [concat [stdcell_libs $main_vt $hold_corner] [stdcell_libs SL $hold_corner] $macro_libs] {
        read_liberty $lib
    }
    read_db $hold_input
    set_layer_parasitics
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    # The parasitics come first, as in the sign-off run: the constraints
    # choose the port budgets' reference register on the clock arrivals at
    # hand (read the other way round, shift hold at FF on run signoff14's
    # database took its scan_en input delay from a register clocked at
    # 160.0 ps instead of 174.0 ps).
    read_spef $spef
    set ::clock_tree_built 1
    read_constraints [expr {$hold_mode eq "func" ? $sdc_func : $sdc_shift}]

    proc pin_slack {pin min_max} {
        set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack eq "" || $slack eq "INF"} {
            return 1e6
        }
        return $slack
    }

    # Delay of a buffer from its input to its output: the least of the
    # rising and falling arcs on early arrivals, the largest on late ones.
    proc cell_delay {name min_max} {
        set delays {}
        foreach edge {rise fall} {
            set in [get_property [get_pins $name/A] arrival_${min_max}_$edge]
            set out [get_property [get_pins $name/Y] arrival_${min_max}_$edge]
            if {$in eq "" || $out eq "" || $in eq "INF" || $out eq "INF"} {
                error "eco hold: no $min_max arrival through $name"
            }
            lappend delays [expr {$out - $in}]
        }
        if {$min_max eq "min"} {
            return [tcl::mathfunc::min {*}$delays]
        }
        return [tcl::mathfunc::max {*}$delays]
    }

    # Puts cells ahead of a pin while hold is under the target (or, for a
    # cell chosen before, at all) and setup over the floor, up to count.
    # Returns the count put in and the estimates.
    proc add_cells {pin_name count hold_limit} {
        set pin [get_pins $pin_name]
        if {[llength $pin] != 1} {
            error "eco hold: $pin_name is not a single pin"
        }
        set load_iterm [sta::sta_to_db_pin $pin]
        set hold [pin_slack $pin min]
        set setup [pin_slack $pin max]
        set added 0
        while {$added < $count && $hold < $hold_limit && $setup >= $::hold_setup_floor} {
            lassign [$load_iterm getAvgXY] placed pin_x pin_y
            if {!$placed} {
                error "eco hold: no pin shape for $pin_name"
            }
            set sta_buffer [insert_buffer -buffer_cell $::hold_cell -load_pins $pin \
                                -location [list [expr {$pin_x / double($::dbu)}] [expr {$pin_y / double($::dbu)}]] \
                                -buffer_name eco_hold_trial -net_name eco_hold_trial_net]
            if {$sta_buffer eq ""} {
                error "eco hold: insert_buffer made no cell ahead of $pin_name"
            }
            set name [get_full_name $sta_buffer]
            set hold [expr {$hold + [cell_delay $name min]}]
            set setup [expr {$setup - [cell_delay $name max]}]
            incr added
        }
        return [list $added $hold $setup]
    }

    # Cells that the mode's earlier corners chose
    set chosen {}
    set file [cells_file $hold_mode]
    if {$hold_corner ne "FF"} {
        if {![file isfile $file]} {
            error "eco hold: no selection $file; run the FF session of $hold_mode first"
        }
        set in [open $file]
        foreach line [split [string trim [read $in]] "\n"] {
            if {$line eq ""} {
                continue
            }
            if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
                error "eco hold: unread line in $file: $line"
            }
            lappend chosen $line
        }
        close $in
    }

    set lines {}
    set counts {}
    foreach entry $chosen {
        lassign $entry pin_name count
        set pin [get_pins $pin_name]
        set hold_before [pin_slack $pin min]
        set setup_before [pin_slack $pin max]
        lassign [add_cells $pin_name $count 1e6] added hold setup
        dict set counts $pin_name $added
        if {$added < $count} {
            lappend lines [format "setup    %-60s hold %7.2f -> %7.2f ps  setup %8.2f -> %8.2f ps  %d of %d earlier cells kept" \
                $pin_name $hold_before $hold $setup_before $setup $added $count]
        }
    }

    set earlier [tcl::mathop::+ 0 {*}[dict values $counts]]
    set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    report_checks -path_delay min -group_path_count 5 -digits 1 \
        > $report_dir/eco_hold_${hold_mode}_${hold_corner}_min.txt

    # The path ends are read before any other query, which would free them.
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target \
                          -group_path_count $hold_ends_max -endpoint_path_count 1] {
        lappend pins [get_full_name [$path_end pin]]
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] >= $hold_ends_max} {
        error "eco hold: $hold_ends_max or more $hold_mode hold endpoints under $hold_target ps at $hold_corner; repair hold before routing"
    }
    puts [format "eco hold: %s mode at %s with %d earlier cells: worst hold %.2f ps, worst setup %.2f ps, %d endpoints under %.1f ps" \
        $hold_mode $hold_corner $earlier $hold_worst $setup_worst [llength $pins] $hold_target]

    foreach pin_name $pins {
        set pin [get_pins $pin_name]
        set hold_before [pin_slack $pin min]
        set setup_before [pin_slack $pin max]
        set total [expr {[dict exists $counts $pin_name] ? [dict get $counts $pin_name] : 0}]
        lassign [add_cells $pin_name [expr {$hold_cells_max - $total}] $hold_target] added hold setup
        incr total $added
        dict set counts $pin_name $total
        set state [expr {$hold >= $hold_target ? "repaired" : "short"}]
        lappend lines [format "%-8s %-60s hold %7.2f -> %7.2f ps  setup %8.2f -> %8.2f ps (estimates)  %d cells, %d in all" \
            $state $pin_name $hold_before $hold $setup_before $setup $added $total]
    }
    foreach line $lines {
        puts "eco hold: $hold_mode $hold_corner $line"
    }

    set out [open $file w]
    dict for {pin_name count} $counts {
        if {$count} {
            puts $out [list $pin_name $count]
        }
    }
    close $out

    set report [open $report_dir/eco_hold_${hold_mode}_$hold_corner.txt w]
    puts $report [format "%s mode at %s on 5_4_pin.odb, extracted, with %d cells of the earlier corners: worst hold %.2f ps, worst setup %.2f ps" \
        $hold_mode $hold_corner $earlier $hold_worst $setup_worst]
    puts $report [format "%d hold endpoints under %.1f ps; up to %d %s cells at a pin while setup stays over %.1f ps" \
        [llength $pins] $hold_target $hold_cells_max $hold_cell $hold_setup_floor]
    foreach line $lines {
        puts $report "  $line"
    }
    close $report
    exit
}

if {$hold_step ne "apply"} {
    error "eco hold: HOLD_STEP is select or apply, not '$hold_step'"
}

# ----------------------------------------------------------------------------
# Apply: the chosen cells on the database as routed
# ----------------------------------------------------------------------------

open_stage $hold_input
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

set counts {}
foreach mode {shift func} {
    set file [cells_file $mode]
    if {![file isfile $file]} {
        error "eco hold: no selection $file"
    }
    set in [open $file]
    foreach line [split [string trim [read $in]] "\n"] {
        if {$line eq ""} {
            continue
        }
        if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
            error "eco hold: unread line in $file: $line"
        }
        lassign $line pin_name count
        if {![dict exists $counts $pin_name] || [dict get $counts $pin_name] < $count} {
            dict set counts $pin_name $count
        }
    }
    close $in
}

set changed {}
set cells {}
set lines {}
if {[dict size $counts]} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    global_route -start_incremental
}
dict for {pin_name count} $counts {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
        error "eco hold: $pin_name is not a single pin"
    }
    set load_iterm [sta::sta_to_db_pin $pin]
    for {set i 0} {$i < $count} {incr i} {
        set from_net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
        lassign [$load_iterm getAvgXY] placed pin_x pin_y
        if {!$placed} {
            error "eco hold: no pin shape for $pin_name"
        }
        # insert_buffer appends a number to the names it is given.
        set sta_buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pin \
                            -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
                            -buffer_name eco_mode_hold_buf -net_name eco_mode_hold_net]
        if {$sta_buffer eq ""} {
            error "eco hold: insert_buffer made no cell ahead of $pin_name"
        }
        set buffer [sta::sta_to_db_inst $sta_buffer]
        lappend cells [$buffer getName]
        dict set changed $from_net 1
        dict set changed [[[$buffer findITerm Y] getNet] getName] 1
    }
}

# The delay cells stand where they were put, over other cells. They are
# placed legally with every other cell locked, so that nothing else moves,
# and the others get their status back.
if {[llength $cells]} {
    set statuses {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $cells} {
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
    foreach name $cells {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        lappend lines [format "%s placed at (%.3f, %.3f)" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        puts "eco hold: [lindex $lines end]"
    }
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}

set report [open $report_dir/eco_hold.txt w]
puts $report "Delay cells at hold endpoints under $hold_target ps in either mode at SS, TT or FF (flow/scripts/eco_hold.tcl)"
foreach mode {shift func} {
    foreach corner {FF TT SS} {
        set in [open $report_dir/eco_hold_${mode}_$corner.txt]
        puts $report [string trimright [read $in]]
        close $in
    }
}
puts $report [format "%d %s cells at %d pins; %d nets routed again" \
    [llength $cells] $hold_cell [dict size $counts] [dict size $changed]]
foreach line $lines {
    puts $report "  $line"
}
close $report
puts [format "eco hold: %d cells at %d pins, %d nets to route again" [llength $cells] [dict size $counts] [dict size $changed]]

set out [open $hold_dir/clock_nets.txt w]
foreach name [dict keys $changed] {
    puts $out $name
}
close $out
write_db $hold_dir/clock_moved.odb
