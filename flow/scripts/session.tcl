# ============================================================================
# session.tcl  Shared steps of the OpenROAD stages
# ============================================================================

proc set_layer_parasitics {} {
    source $::platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the drop
    # analysis. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

proc load_liberty {} {
    # The kit's Liberty has timing groups on output pins, which STA skips.
    suppress_message STA 1212
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc open_stage {odb} {
    set_thread_count $::num_cores
    load_liberty
    read_db $odb
    set_layer_parasitics
}

# A pattern that matches nothing is only a warning in STA, so every warning
# while the constraints are read is taken as an error.
proc read_constraints {sdc_file} {
    set ::sdc_warnings {}
    rename ::sta::sta_warn ::sta::sta_warn_counted
    proc ::sta::sta_warn {id message} {
        lappend ::sdc_warnings "STA-$id $message"
        ::sta::sta_warn_counted $id $message
    }
    set failed [catch {read_sdc $sdc_file} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_counted ::sta::sta_warn
    if {$failed} {
        error $result
    }
    if {[llength $::sdc_warnings]} {
        error "$sdc_file: [llength $::sdc_warnings] warnings, first: [lindex $::sdc_warnings 0]"
    }
}

# Scan inputs stay open until the chains are stitched after placement, so
# an open SI is left out of the unconstrained endpoints.
proc check_constrained {report} {
    set open_scan_inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        set scan_input [$inst findITerm SI]
        if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
            dict set open_scan_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
        }
    }
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
        -generated_clocks > $report
    set problems {}
    foreach line [split [exec cat $report] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]
            || [dict exists $open_scan_inputs $line]} {
            continue
        }
        lappend problems $line
    }
    puts "check_setup: [dict size $open_scan_inputs] open scan inputs, [llength $problems] other findings"
    if {[llength $problems]} {
        error "check_setup: [lrange $problems 0 4] (see $report)"
    }
}
