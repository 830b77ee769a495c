# ============================================================================
# views_timing.tcl  Timing model or constraints of one mode and corner
# ============================================================================

# openroad -no_init -exit flow/scripts/views_timing.tcl, with the variables
#   VIEWS_MODE     func or shift
#   VIEWS_CORNER   SS, TT or FF
#   VIEWS_SPEF     extracted parasitics of that corner
#   VIEWS_SDC      mode constraints to read
#   VIEWS_LIBERTY  timing model to write, or
#   VIEWS_SDC_OUT  constraints to write as they stand on the final database

source flow/settings.tcl
source flow/scripts/session.tcl

set mode         [setting_from_env VIEWS_MODE func]
set corner       [setting_from_env VIEWS_CORNER SS]
set odb_file     [setting_from_env VIEWS_ODB $build_dir/6_final.odb]
set spef_file    [setting_from_env VIEWS_SPEF ""]
set sdc_file     [setting_from_env VIEWS_SDC constraints/dpd_$mode.sdc]
set liberty_file [setting_from_env VIEWS_LIBERTY ""]
set sdc_out      [setting_from_env VIEWS_SDC_OUT ""]

if {($liberty_file eq "") == ($sdc_out eq "")} {
    error "views_timing: set exactly one of VIEWS_LIBERTY and VIEWS_SDC_OUT"
}
foreach file [list $odb_file $spef_file $sdc_file] {
    if {![file isfile $file]} {
        error "views_timing: missing input '$file'"
    }
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# Only this corner's libraries are loaded, so that the model cannot take
# its delays from another corner.
set_thread_count $num_cores
suppress_message STA 1212
foreach lib [concat [stdcell_libs $main_vt $corner] [stdcell_libs SL $corner] $macro_libs] {
    read_liberty $lib
}
read_db $odb_file
read_spef $spef_file

set ::clock_tree_built 1
read_constraints $sdc_file

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {$sdc_out ne ""} {
    write_sdc -no_timestamp -digits 4 $sdc_out
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set model_file $liberty_file.model
write_timing_model -library_name dpd_${mode}_$corner -cell_name $design_name $model_file
set input [open $model_file r]
set model [read $input]
close $input
file delete $model_file

# The model gives the supply ports as plain inputs. They are turned into pg
# pins on the library's voltage map, so that the parent sees no signal pins
# named VDD and VSS.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
    error "views_timing: no nom_voltage in the model"
}
set voltage_map "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n"
if {![regsub {(\n  nom_voltage[^\n]*\n)} $model "\\1$voltage_map" model]} {
    error "views_timing: cannot place the voltage map"
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pg_type [dict get {POWER primary_power GROUND primary_ground} $type]
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set pg_pin "pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : $name;\n    }"
    if {[regsub -all $pattern $model $pg_pin model] != 1} {
        error "views_timing: supply port $name is not a single plain pin in the model"
    }
}

set header [join [list \
    "/*" \
    " * Timing model of $design_name, $mode mode, $corner corner, from the final" \
    " * database and the extracted parasitics of the $corner corner." \
    " *" \
    " * Estimate: the SRAM macros have a typical view only, which stands at" \
    " * every corner, and the standard cells are at the $corner corner." \
    " * The arcs hold none of the mode constraints' derates and clock" \
    " * uncertainties, so the parent applies its own. Inputs are timed from" \
    " * an ideal edge without the constraints' driving cell, so the parent" \
    " * adds its driver." \
    " *" \
    " * Written by flow/scripts/views_timing.tcl." \
    " */" \
    ""] "\n"]
set output [open $liberty_file w]
puts -nonewline $output $header$model
close $output
