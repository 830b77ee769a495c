# ============================================================================
# views_check.tcl  Readback of the abstract and the timing models
# ============================================================================

# openroad -no_init -exit flow/scripts/views_check.tcl, with VIEWS_DIR naming
# the folder of the views and VIEWS_REPORT the file the results are added to.
# Without VIEWS_MODEL the abstract is reported, and with VIEWS_MODEL naming a
# timing model (dpd_func_SS) that model is read and held against the
# abstract's pins.

source flow/settings.tcl

set views_dir   [setting_from_env VIEWS_DIR $build_dir/views]
set report_file [setting_from_env VIEWS_REPORT $views_dir/readback.txt]
set model       [setting_from_env VIEWS_MODEL ""]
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

# A warning while a view is read counts as a read error, like a Tcl error.
proc read_view {file command} {
    if {![file isfile $file]} {
        verdict 0 "$file missing"
        return 0
    }
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set text [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text]
    if {$failed} {
        verdict 0 "$file read error: [expr {[llength $warnings] ? [lindex $warnings end] : $message}]"
        return 0
    }
    if {[llength $warnings]} {
        verdict 0 "$file read with [llength $warnings] warnings, first: [lindex $warnings 0]"
        return 0
    }
    return 1
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set lef_file $views_dir/$design_name.lef
set lef_pins {}
set off_edge {}
set sides {}
set supplies {}
if {$model eq ""} {
    record ""
    record "Abstract $design_name.lef, read by OpenROAD with the technology LEF"
}
read_lef $tech_lef
if {[read_view $lef_file [list read_lef $lef_file]]} {
    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
        verdict 0 "$lef_file holds no macro $design_name"
        exit 1
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        set layers {}
        set on_edge 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} {
                    continue
                }
                dict incr layers [$layer getName]
                foreach side {west east south north} touch [list \
                    [expr {[$box xMin] == 0}] [expr {[$box xMax] == $width}] \
                    [expr {[$box yMin] == 0}] [expr {[$box yMax] == $height}]] {
                    if {$touch && $type ni {POWER GROUND}} {
                        set on_edge 1
                        dict incr sides "$side [$layer getName]"
                    }
                }
            }
        }
        if {$type in {POWER GROUND}} {
            dict set supplies $name [list $type $layers]
        } else {
            lappend lef_pins $name
            if {!$on_edge} {
                lappend off_edge $name
            }
        }
    }
} elseif {$model ne ""} {
    exit 1
}

if {$model eq ""} {
    if {![info exists master]} {
        exit 1
    }
    record [format "      macro %s, class %s, %.3f x %.3f um" $design_name [$master getType] \
        [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    record "      signal pins by edge and layer"
    dict for {side count} $sides {
        record [format "        %-10s %5d" $side $count]
    }
    verdict [expr {[llength $lef_pins] > 0 && [llength $off_edge] == 0}] \
        "[llength $lef_pins] signal pins, [llength $off_edge] off the edge [lrange $off_edge 0 4]"

    # The supply pins must be on the top layers of the grid.
    foreach name {VDD VSS} type {POWER GROUND} {
        if {![dict exists $supplies $name]} {
            verdict 0 "supply pin $name missing"
            continue
        }
        lassign [dict get $supplies $name] found_type layers
        set top_layers [dict filter $layers key M8 M9]
        verdict [expr {$found_type eq $type && [dict size $top_layers] > 0}] \
            "supply pin $name, use $found_type, shapes by layer: $layers"
    }
    if {$failures} {
        exit 1
    }
    exit 0
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

record ""
record "Timing model $model.lib, read by OpenROAD"
suppress_message STA 1212
set liberty_file $views_dir/$model.lib
if {![read_view $liberty_file [list read_liberty $liberty_file]]} {
    exit 1
}
set cell [get_lib_cells -quiet $model/$design_name]
if {![llength $cell]} {
    verdict 0 "$liberty_file holds no cell $model/$design_name"
    exit 1
}

set directions {}
set pins {}
foreach port [get_lib_pins $model/$design_name/*] {
    if {[$port is_bus]} {
        continue
    }
    dict incr directions [get_property $port direction]
    lappend pins [get_name $port]
}
set pg_pins {}
foreach name {VDD VSS} direction {power ground} {
    set port [$cell find_liberty_port $name]
    if {$port ne "NULL" && [get_property $port direction] eq $direction} {
        lappend pg_pins $name
    }
}
set roles {}
foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
}
set arcs [tcl::mathop::+ 0 {*}[dict values $roles]]
set missing [lmap pin $lef_pins {if {$pin in $pins} continue; set pin}]
set extra [lmap pin $pins {if {$pin in $lef_pins} continue; set pin}]

record "      pins: [join [lmap {direction count} $directions {list $count $direction}] {, }], pg pins: $pg_pins"
record "      $arcs arcs: [join [lmap {role count} $roles {list $count $role}] {, }]"
verdict [expr {$arcs > 0 && $pg_pins eq {VDD VSS} && ![llength $missing] && ![llength $extra]}] \
    "$model: $arcs arcs, pins against the abstract: [llength $missing] missing, [llength $extra] extra"
if {$failures} {
    exit 1
}
