# ============================================================================
# check_vt_share.tcl  SLVT share of the standard cells
# ============================================================================

# openroad -no_init -exit scripts/check_vt_share.tcl, with VT_INPUT naming a
# netlist (.v) or a database (.odb) and VT_REPORT the report file. VT_LIMIT
# overrides the limit in percent.

source flow/settings.tcl

set input_file  [setting_from_env VT_INPUT $build_dir/6_final.odb]
set report_file [setting_from_env VT_REPORT $build_dir/reports/vt_share.txt]
set limit       [setting_from_env VT_LIMIT 32.0]

if {![file readable $input_file]} {
    puts "FAIL  cannot read $input_file"
    exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

switch -glob -- $input_file {
    *.odb {
        read_db $input_file
    }
    *.v - *.v.gz {
        foreach lef $all_lefs {
            read_lef $lef
        }
        read_verilog $input_file
        link_design $design_name
    }
    default {
        puts "FAIL  $input_file is neither a netlist (.v) nor a database (.odb)"
        exit 1
    }
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Taps, end caps, fill and decaps carry no logic, so they are counted apart
# and left out of the share. Tie cells are logic and stay in.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE
                    ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT
                    ENDCAP_BOTTOMRIGHT}
set physical_names {TAPCELL* FILLER* DECAP*}

set counts [dict create macro 0 physical 0 L 0 SL 0 R 0 SRAM 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macro
        continue
    }
    set physical [expr {[$master getType] in $physical_types}]
    foreach pattern $physical_names {
        if {[string match $pattern $name]} {
            set physical 1
        }
    }
    if {$physical} {
        dict incr counts physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavour
}

set logic_cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]
                       + [dict get $counts SRAM]}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "SLVT share of $input_file"
lappend lines "Counted: standard cells with logic, tie cells included; macros, taps,"
lappend lines "end caps, fill and decaps are listed but not counted."
lappend lines ""
foreach {label key} {
    "LVT cells (_L)"             L
    "SLVT cells (_SL)"           SL
    "RVT cells (_R)"             R
    "SRAM flavour cells (_SRAM)" SRAM
} {
    lappend lines [format "%-34s %8d" $label [dict get $counts $key]]
}
lappend lines [format "%-34s %8d" "standard cells counted" $logic_cells]
lappend lines [format "%-34s %8d" "taps, end caps, fill (apart)" [dict get $counts physical]]
lappend lines [format "%-34s %8d" "macros (apart)" [dict get $counts macro]]

set failed 0
if {[llength $unknown]} {
    lappend lines [format "%-34s %8d  first: %s" "cells of no known flavour" \
                       [llength $unknown] [lindex $unknown 0]]
    set failed 1
}
if {$logic_cells == 0} {
    lappend lines "no standard cells found"
    set share 0.0
    set failed 1
} else {
    set share [expr {100.0 * [dict get $counts SL] / $logic_cells}]
}
set verdict [expr {$share <= $limit && !$failed ? "pass" : "FAIL"}]
lappend lines [format "%-34s %8.2f %%  limit %.1f %%  %s" "SLVT share" $share $limit $verdict]

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {$verdict ne "pass"} {
    exit 1
}
