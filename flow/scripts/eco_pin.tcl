# ============================================================================
# eco_pin.tcl  Clock buffers at far register clock pins
# ============================================================================
#
# The ECO stage's clock step moves a register clock pin over the slew target
# to a nearby leaf of its region, and leaves a pin where no such leaf is in
# reach (run signoff13: u_ctrl.cov_apb_rd_en_reg/CLK at 69.1 ps at TT, 85 um
# of leaf wire from its CTRL leaf buffer, no CTRL leaf within 20 um). The
# wire sets that edge, so a stronger driver does not help. This step puts a
# clock buffer of the tree's flavour at each such pin, fed from the pin's
# own leaf net, so the far end of the wire drives one buffer input and the
# buffer drives the pin. The pin's clock arrives later by the buffer's
# delay; the register's paths are judged by the sign-off run.
#
# It runs twice, with the TT libraries alone. PIN_STEP=select extracts the
# routed wires and lists the pins over the target in pin/eco/pins.txt.
# PIN_STEP=apply opens 5_3_eco.odb again, puts in the buffers and writes
# pin/eco/clock_moved.odb and pin/eco/clock_nets.txt under the build
# folder, which flow/scripts/eco_clock_route.sh then routes as it does the
# clock step's nets, into 5_4_pin.odb.
#
# A database is never written from a session that extracted: the
# extraction rewrites the wires of long nets in memory (in run signoff14 the
# scan-enable net net22422 went from 581 wire segments to 121), and the
# router then met millions of markers on them.

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/scripts/session.tcl

set pin_dir    $build_dir/pin/eco
set report_dir $build_dir/reports
file mkdir $pin_dir
file mkdir $report_dir

# Target and limit
set pin_slew_target 55.0
set pin_buffer_cell BUFx4_ASAP7_75t_$clock_tree_vt
set pin_buffers_max 10

# TT session
set_thread_count $num_cores
suppress_message STA 1212
foreach lib [concat [stdcell_libs $main_vt TT] [stdcell_libs SL TT] $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/5_3_eco.odb
set_layer_parasitics
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set pin_step [setting_from_env PIN_STEP select]
set pins_file $pin_dir/pins.txt

# ----------------------------------------------------------------------------
# Register clock pins over the target
# ----------------------------------------------------------------------------

if {$pin_step eq "select"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $pin_dir/pin.spef
    read_spef $pin_dir/pin.spef

    set over {}
    set worst_slew 0.0
    set worst_pin ""
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set name "[string map {\\ {}} [$inst getName]]/CLK"
        set pin [get_pins $name]
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        if {$slew > $pin_slew_target} {
            lappend over [list $name $slew [get_property $pin arrival_max_rise]]
        }
    }
    puts [format "eco pin: worst register clock-pin slew at TT %.1f ps at %s; %d pins over %.1f ps" \
        $worst_slew $worst_pin [llength $over] $pin_slew_target]
    if {[llength $over] > $pin_buffers_max} {
        error "eco pin: [llength $over] clock pins over $pin_slew_target ps; repair the tree, not the pins"
    }
    set out [open $pins_file w]
    puts $out [list worst $worst_pin $worst_slew]
    foreach entry $over {
        puts $out $entry
    }
    close $out
    exit
}

# Pins from the select step, on the wires as routed
set over {}
set in [open $pins_file]
foreach line [split [string trim [read $in]] "\n"] {
    if {[lindex $line 0] eq "worst"} {
        lassign $line - worst_pin worst_slew
    } elseif {[llength $line] == 3} {
        lappend over $line
    } else {
        error "eco pin: unread line in $pins_file: $line"
    }
}
close $in

# ----------------------------------------------------------------------------
# Buffers at the pins
# ----------------------------------------------------------------------------

set changed {}
set buffers {}
set lines {}
if {[llength $over]} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    global_route -start_incremental
}
foreach entry $over {
    lassign $entry name slew arrival
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [[$iterm getNet] getName]
    lassign [$iterm getAvgXY] placed pin_x pin_y
    if {!$placed} {
        error "eco pin: no pin shape for $name"
    }
    set sta_buffer [insert_buffer -buffer_cell $pin_buffer_cell -load_pins $pin \
                        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
                        -buffer_name ${leaf}_pin -net_name ${leaf}_pin]
    if {$sta_buffer eq ""} {
        error "eco pin: insert_buffer made no cell ahead of $name"
    }
    set buffer [sta::sta_to_db_inst $sta_buffer]
    lappend buffers [$buffer getName]
    dict set changed $leaf 1
    dict set changed [[[$buffer findITerm Y] getNet] getName] 1
    lappend lines [list $name $leaf [$buffer getName] $slew $arrival]
}

# Legalize the new buffers alone
if {[llength $buffers]} {
    set statuses {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $buffers} {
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
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Report, estimated on global-route parasitics of the changed nets
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [open $report_dir/eco_pin.txt w]
puts $report "Clock buffers at register clock pins over $pin_slew_target ps of slew at TT (sign-off limit 60 ps)"
puts $report [format "worst register clock pin %.1f ps at %s; %d pins over the target" $worst_slew $worst_pin [llength $over]]
foreach line $lines {
    lassign $line name leaf buffer slew arrival
    set pin [get_pins $name]
    set inst [$block findInst $buffer]
    lassign [$inst getLocation] x y
    set text [format "%s on %s: %s at (%.3f, %.3f), slew %.1f -> %.1f ps, arrival %+.1f ps at TT (estimates)" \
        $name $leaf $buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $slew \
        [get_property $pin slew_max] [expr {[get_property $pin arrival_max_rise] - $arrival}]]
    puts $report "  $text"
    puts "eco pin: $text"
}
close $report

set out [open $pin_dir/clock_nets.txt w]
foreach name [dict keys $changed] {
    puts $out $name
}
close $out
write_db $pin_dir/clock_moved.odb
