# ============================================================================
# views_check_sta.tcl  Readback of netlist, parasitics and constraints
# ============================================================================

# sta -no_init -exit flow/scripts/views_check_sta.tcl, with the variables
#   VIEWS_DIR             folder of the views
#   VIEWS_REPORT          file the results are added to
#   VIEWS_MODE            func or shift
#   VIEWS_CORNER          SS, TT or FF
#   VIEWS_SIGNOFF_REPORT  report.json of the sign-off run that extracted
#                         the parasitics

source flow/settings.tcl

set views_dir      [setting_from_env VIEWS_DIR $build_dir/views]
set report_file    [setting_from_env VIEWS_REPORT $views_dir/readback.txt]
set mode           [setting_from_env VIEWS_MODE func]
set corner         [setting_from_env VIEWS_CORNER SS]
set signoff_report [setting_from_env VIEWS_SIGNOFF_REPORT build/signoff/dpd/report.json]
set failures 0

proc record {line} {
    puts $line
    set output [open $::report_file a]
    puts $output $line
    close $output
}

proc verdict {ok what} {
    if {$ok} {
        record "pass  $what"
    } else {
        record "FAIL  $what"
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        record "views_check_sta.tcl $::mode $::corner: $::failures failed"
        exit 1
    }
    record "views_check_sta.tcl $::mode $::corner: all passed"
    exit 0
}

# A warning while a view is read counts as a read error, like a Tcl error.
proc read_view {file what command} {
    if {![file isfile $file]} {
        verdict 0 "$file missing"
        finish
    }
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set warnings [regexp -all -inline -line {^(?:Warning|Error)[^\n]*} $text]
    if {$failed} {
        verdict 0 "[file tail $file] $what error: $message"
        finish
    }
    if {[llength $warnings]} {
        verdict 0 "[file tail $file] $what with [llength $warnings] warnings, first: [lindex $warnings 0]"
        finish
    }
    verdict 1 "[file tail $file] $what"
}

record ""
record "Netlist, parasitics and constraints in OpenSTA, $mode mode, $corner corner"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach lib [concat [stdcell_libs $main_vt $corner] [stdcell_libs SL $corner] $macro_libs] {
    read_liberty $lib
}

set netlist_file $views_dir/$design_name.v
read_view $netlist_file read [list read_verilog $netlist_file]
read_view $netlist_file linked [list link_design $design_name]
record [format "      %d instances" [llength [get_cells *]]]

set spef_file $views_dir/${design_name}_$corner.spef
read_view $spef_file read [list read_spef $spef_file]

# Drivers of nets without loads (dummy clock loads, unused SRAM outputs,
# unused inputs) have no wire, so they stay unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
         $annotation -> missing names partial]} {
    set loaded {}
    foreach name [split [string trim $names] "\n"] {
        set name [string trim $name]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend loaded $name
            continue
        }
        set net [$pin net]
        if {$net eq "NULL" && [$pin is_top_level_port]} {
            set net [sta::find_net $name]
        }
        if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
            lappend loaded $name
        }
    }
    verdict [expr {![llength $loaded] && $partial == 0}] [string trim \
        "[file tail $spef_file]: $missing drivers unannotated, $partial partially annotated,\
         [llength $loaded] of them with loads [lrange $loaded 0 4]"]
} else {
    verdict 0 "report_parasitic_annotation not understood: [string range $annotation 0 200]"
}

set sdc_file $views_dir/${design_name}_${mode}_$corner.sdc
read_view $sdc_file read [list read_sdc $sdc_file]

# ----------------------------------------------------------------------------
# Slack against the sign-off run
# ----------------------------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

if {![file isfile $signoff_report]} {
    verdict 0 "$signoff_report missing"
    finish
}
set input [open $signoff_report r]
set json [read $input]
close $input

# The sign-off run's headline figures are setup in func at SS and hold in
# func at FF. Those must agree, and the others are listed for comparison.
set tolerance 1.0
set compared {setup_slack_func_SS_ns hold_slack_func_FF_ns}
record [format "      %-6s %12s %12s %10s" check readback sign-off delta]
foreach check {setup hold} slack [list $setup $hold] {
    set key ${check}_slack_${mode}_${corner}_ns
    if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $json -> figure]} {
        verdict 0 "$key not in $signoff_report"
        continue
    }
    set reference [expr {$figure * 1000.0}]
    set delta [expr {$slack - $reference}]
    set line [format "%-6s %9.2f ps %9.2f ps %7.2f ps" $check $slack $reference $delta]
    if {$key in $compared} {
        verdict [expr {abs($delta) <= $tolerance}] "$line, within $tolerance ps"
    } else {
        record "      $line"
    }
}

finish
