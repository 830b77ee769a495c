# ============================================================================
# eco_clock_route.tcl  Detailed routing of the moved clock leaf nets
# ============================================================================
#
# Third session of the clock-pin step. It opens the database that
# eco_clock_apply.tcl left with the moves made and the changed leaf nets
# globally routed. The router runs here rather than in that session so that
# it does not carry the two corners' libraries and parasitics through its
# run (3.2 to 3.5 GB less at every step in run routemem).

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/scripts/session.tcl

set eco_output [setting_from_env ECO_OUTPUT $build_dir/5_3_clock.odb]
set eco_dir $build_dir/eco
set report_dir $build_dir/reports

open_stage $eco_dir/clock_moved.odb
set block [ord::get_db_block]

set changed {}
set in [open $eco_dir/clock_nets.txt]
foreach name [split [string trim [read $in]] "\n"] {
    if {$name ne ""} {
        lappend changed $name
    }
}
close $in

# ----------------------------------------------------------------------------
# Pins without an access point
# ----------------------------------------------------------------------------

# On the routed database the router can stop with DRT-1231, a pin without
# an access point, on a net that no move touched (run signoff8:
# u_cov.u_terms.yo_tap[0][6]_reg/SE, 8 minutes into the first iteration).
# It stops at the first such pin, so flow/scripts/eco_clock_route.sh runs
# this session again with each pin that an earlier round named listed in
# clock_access_pins.txt. The wires of those pins' nets are removed here,
# and the router routes them again from their global-route guides.
set access_file $eco_dir/clock_access_pins.txt
set rerouted {}
if {[file exists $access_file]} {
    set in [open $access_file]
    foreach pin [split [string trim [read $in]] "\n"] {
        if {$pin eq ""} {
            continue
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco clock: no instance for pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco clock: no net on pin $pin"
        }
        set net [$iterm getNet]
        if {[$net getName] in $changed || [$net getName] in $rerouted} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
        puts "eco clock: wires of [$net getName] removed for pin $pin"
    }
    close $in
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# On a routed database the router walks the whole die twice whatever it has
# to route (run signoff5: 15 minutes each for five nets), so it is not
# started when no net changed.
if {[llength $changed]} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    detailed_route -output_drc $report_dir/eco_clock_drc.rpt -verbose 1

    set violations 0
    if {[file exists $report_dir/eco_clock_drc.rpt]} {
        set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report_dir/eco_clock_drc.rpt]]]
    }
    if {$violations} {
        error "eco clock: the router left $violations violations (see $report_dir/eco_clock_drc.rpt)"
    }
    foreach name [concat $changed $rerouted] {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            error "eco clock: $name has no wires after routing"
        }
    }
}
puts "eco clock: [llength $changed] nets routed again, and [llength $rerouted] more for pins without access"

write_db $eco_output
