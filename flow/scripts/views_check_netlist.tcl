# ============================================================================
# views_check_netlist.tcl  Readback of the netlist with supplies
# ============================================================================

# openroad -no_init -exit flow/scripts/views_check_netlist.tcl, with
# VIEWS_DIR naming the folder of the views and VIEWS_REPORT the file the
# results are added to.

source flow/settings.tcl

set views_dir    [setting_from_env VIEWS_DIR $build_dir/views]
set report_file  [setting_from_env VIEWS_REPORT $views_dir/readback.txt]
set netlist_file $views_dir/${design_name}_pg.v

proc record {line} {
    puts $line
    set output [open $::report_file a]
    puts $output $line
    close $output
}

record ""
record "Netlist ${design_name}_pg.v, read by OpenROAD with the cell and macro LEF"
if {![file isfile $netlist_file]} {
    record "FAIL  $netlist_file missing"
    exit 1
}

foreach lef $all_lefs {
    read_lef $lef
}

# The netlist is read for its connections, without timing views.
suppress_message ORD 2011
utl::teeStringBegin
set failed [catch {
    read_verilog $netlist_file
    link_design $design_name
} message]
set text [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text]
if {$failed || [llength $warnings]} {
    record "FAIL  $netlist_file read error: [expr {$failed ? $message : [lindex $warnings 0]}]"
    exit 1
}

# Every instance by kind, and its supply pins on the supply nets
set kinds {}
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr kinds [[$inst getMaster] getType]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
set total [tcl::mathop::+ {*}[dict values $kinds]]
record "      $total instances: [join [lmap {kind count} $kinds {list $count $kind}] {, }]"
if {[llength $unconnected]} {
    record "FAIL  [llength $unconnected] supply pins off VDD and VSS, first: [lrange $unconnected 0 4]"
    exit 1
}
record "pass  $total instances, every supply pin on VDD or VSS"
