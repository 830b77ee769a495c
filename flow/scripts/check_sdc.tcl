# ============================================================================
# check_sdc.tcl  One mode's constraints on the placed database
# ============================================================================

source flow/settings.tcl
source flow/scripts/session.tcl
open_stage $build_dir/3_place.odb

set sdc_file [setting_from_env SDC_FILE $sdc_func]
set mode [file rootname [file tail $sdc_file]]
read_constraints $sdc_file
estimate_parasitics -placement
check_constrained $build_dir/reports/check_setup_$mode.txt

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every path from a register on one clock to one on another must carry a
# set_max_delay and no hold check. Inputs are left out: scan_en reaches every
# domain in shift mode, where the tester runs all clocks together.
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
}
set unbounded {}
set hold_checked {}
foreach launch $clock_names {
    foreach capture $clock_names {
        if {$launch eq $capture} {
            continue
        }
        foreach path_end [find_timing_paths -path_delay max -from [all_registers -clock $launch] -to [get_clocks $capture] \
                              -group_path_count 100000 -endpoint_path_count 1] {
            if {![$path_end is_path_delay]} {
                lappend unbounded "$launch>$capture:[get_full_name [$path_end pin]]"
            }
        }
        foreach path_end [find_timing_paths -path_delay min -from [all_registers -clock $launch] -to [get_clocks $capture] \
                              -group_path_count 100000 -endpoint_path_count 1] {
            lappend hold_checked "$launch>$capture:[get_full_name [$path_end pin]]"
        }
    }
}
puts "crossings without a bound: [llength $unbounded] [lrange $unbounded 0 9]"
puts "crossings with a hold check: [llength $hold_checked] [lrange $hold_checked 0 9]"
if {[llength $unbounded] || [llength $hold_checked]} {
    error "$mode: crossings are not all bounded"
}
