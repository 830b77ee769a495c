# ============================================================================
# check_utilization.tcl  Utilization against the core outline
# ============================================================================

# openroad -no_init -exit scripts/check_utilization.tcl, with the variables
#   UTIL_FLOORPLAN_ODB  floorplan database, judged against the target
#   UTIL_ODB            database whose utilization is reported
#   UTIL_NETLIST        synthesized netlist for the outline at the target
#   UTIL_SIZE_REPORT    outline derivation written by the floorplan stage
#   UTIL_REPORT         report file

source flow/settings.tcl

set floorplan_file   [setting_from_env UTIL_FLOORPLAN_ODB $build_dir/2_1_floorplan.odb]
set odb_file         [setting_from_env UTIL_ODB $build_dir/6_final.odb]
set netlist_file     [setting_from_env UTIL_NETLIST $build_dir/1_synth.v]
set size_report_file [setting_from_env UTIL_SIZE_REPORT $build_dir/reports/floorplan_size.txt]
set report_file      [setting_from_env UTIL_REPORT $build_dir/reports/utilization.txt]

set target    [expr {100.0 * $core_utilization}]
set tolerance 1.0

set lines {}
set failures 0

proc note {line} {
    lappend ::lines $line
}

proc fail {line} {
    lappend ::lines "FAIL  $line"
    incr ::failures
}

proc finish {} {
    file mkdir [file dirname $::report_file]
    set report [open $::report_file w]
    puts $report [join $::lines "\n"]
    close $report
    puts [join $::lines "\n"]
    if {$::failures} {
        puts "$::failures checks failed"
        exit 1
    }
}

foreach file [list $floorplan_file $odb_file $netlist_file $size_report_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {$failures} {
    finish
}

proc area_um2 {master dbu} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Placed utilization
# ----------------------------------------------------------------------------

# Taps and end caps count as cells, as in the floorplan's rule. Fill and
# decaps are left out, since a filled database would otherwise read 100%.
proc database_areas {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0 count 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [area_um2 $master $dbu]
        set type [$master getType]
        if {[$master isBlock]} {
            dict set areas macros [expr {[dict get $areas macros] + $area}]
        } elseif {$type eq "CORE_SPACER" || [string match FILLER* [$master getName]]
                  || [string match DECAP* [$master getName]]} {
            dict set areas fill [expr {[dict get $areas fill] + $area}]
        } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
            dict set areas taps [expr {[dict get $areas taps] + $area}]
        } else {
            dict set areas cells [expr {[dict get $areas cells] + $area}]
            dict incr areas count
        }
    }
    set core [$block getCoreArea]
    dict set areas width [expr {double([$core dx]) / $dbu}]
    dict set areas height [expr {double([$core dy]) / $dbu}]
    set core_area [expr {[dict get $areas width] * [dict get $areas height]}]
    dict set areas utilization 0.0
    if {$core_area > 0.0} {
        set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
        dict set areas utilization [expr {100.0 * $used / $core_area}]
    }
    odb::dbDatabase_destroy $db
    return $areas
}

note "Utilization: standard cells, taps and macros over the core area; fill and decaps apart"
note ""
set columns "%-10s %-20s %9s %8s %8s %8s %7s"
note [format $columns database outline cells taps macros fill util]
note [format $columns "" um um2 um2 um2 um2 %]

foreach {label file} [list floorplan $floorplan_file given $odb_file] {
    set areas [database_areas $file]
    dict with areas {
        note [format "%-10s %-20s %9.1f %8.1f %8.1f %8.1f %7.2f" $label \
                  [format "%.3f x %.3f" $width $height] $cells $taps $macros $fill $utilization]
    }
    set result($label) $areas
}
note "floorplan  $floorplan_file"
note "given      $odb_file"
note ""

dict with result(floorplan) {
    if {$count == 0 || $width <= 0.0 || $height <= 0.0} {
        fail "no cells or no core in $floorplan_file"
    } elseif {abs($utilization - $target) <= $tolerance} {
        note [format "pass  starting utilization %.2f %% (target %.0f %% +- %.1f)" $utilization $target $tolerance]
    } else {
        fail [format "starting utilization %.2f %% (target %.0f %% +- %.1f)" $utilization $target $tolerance]
    }
}
dict with result(given) {
    if {$count == 0 || $width <= 0.0 || $height <= 0.0} {
        fail "no cells or no core in $odb_file"
    } else {
        note [format "info  utilization of the given database %.2f %%" $utilization]
    }
}

# ----------------------------------------------------------------------------
# Outline at the target from the synthesized area
# ----------------------------------------------------------------------------

# Same rule as the floorplan stage: flops at their scan size, macros, and a
# tap estimate settled in three passes, rounded up to whole rows that are
# also whole M4 tracks and to whole sites.
foreach lef $all_lefs {
    read_lef $lef
}
read_verilog $netlist_file
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set scan_areas {}
foreach {plain scan} $scan_flop_map {
    foreach vt [concat $main_vt $other_vts] {
        set master [[ord::get_db] findMaster ${scan}_ASAP7_75t_$vt]
        if {$master ne "NULL"} {
            dict set scan_areas ${plain}_ASAP7_75t_$vt [area_um2 $master $dbu]
        }
    }
}

set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_um2 $master $dbu]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_areas [$master getName]]} {
        set area [dict get $scan_areas [$master getName]]
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
}
if {$cell_count == 0} {
    fail "no cells in $netlist_file"
    finish
}

set tap_area [area_um2 [[ord::get_db] findMaster $tap_master] $dbu]
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $core_utilization}]
    set core_width [expr {sqrt($core_area * $core_aspect)}]
    set core_height [expr {$core_area / $core_width}]
    set taps_per_row [expr {2 + $core_width / (2.0 * $tap_distance)}]
    set tap_estimate [expr {$core_height / $row_height * $taps_per_row * $tap_area}]
}

proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

set row_dbu [expr {round($row_height * $dbu)}]
set pitch_dbu [expr {round($macro_pin_pitch * $dbu)}]
set height_step [expr {$row_dbu / [gcd $row_dbu $pitch_dbu] * $pitch_dbu}]
set width_step [expr {round($site_width * $dbu)}]
set core_height [expr {ceil(round($core_height * $dbu) / double($height_step)) * $height_step / $dbu}]
set core_width [expr {ceil(round($core_width * $dbu) / double($width_step)) * $width_step / $dbu}]
set synth_outline [format "%.3f x %.3f" $core_width $core_height]

note ""
note [format "Outline at %.0f %% from %s" $target $netlist_file]
note [format "%-38s %10.1f um2  %d cells" "standard cells (flops at scan size)" $cell_area $cell_count]
note [format "%-38s %10.1f um2" "macros" $macro_area]
note [format "%-38s %10.1f um2" "taps (estimate)" $tap_estimate]
note [format "%-38s %10s um" "core at the target" $synth_outline]

# The outline is frozen at RTL freeze, after which it no longer follows the
# netlist, so a difference is reported but not failed.
dict with result(floorplan) {
    set floorplan_outline [format "%.3f x %.3f" $width $height]
}
set stage_outline ""
set size_report [open $size_report_file]
foreach line [split [read $size_report] "\n"] {
    if {[regexp {^core\s+([0-9.]+) x ([0-9.]+) um$} $line -> width height]} {
        set stage_outline [format "%.3f x %.3f" $width $height]
    }
}
close $size_report
if {$stage_outline eq ""} {
    fail "no core line in $size_report_file"
} else {
    note [format "%-38s %10s um" "core in the floorplan size report" $stage_outline]
}
note [format "%-38s %10s um" "core of the floorplan database" $floorplan_outline]
if {$synth_outline eq $floorplan_outline && $synth_outline eq $stage_outline} {
    note "info  outline follows the netlist"
} else {
    note "info  outline differs from the one the netlist gives"
}

finish
