# ============================================================================
# scan_swap.tcl  Plain flops to scan flops, chains unstitched
# ============================================================================

# Sourced by floorplan.tcl. Each DFFHQN becomes the SDFH of its drive and
# flavour under the same name, with SE on the scan enable and SI left open
# for the chain stitching after placement. Flops with an asynchronous reset
# (the reset synchronizers) have no scan twin and stay as they are.

set scan_enable_net [$block findNet $scan_enable_port]
if {$scan_enable_net eq "NULL"} {
    error "no net on port $scan_enable_port"
}

set swaps {}
foreach inst [$block getInsts] {
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind vt]} {
        continue
    }
    if {![dict exists $scan_flop_map $kind]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan flop for [[$inst getMaster] getName]"
    }
    lappend swaps $inst $scan_master
}

foreach {inst scan_master} $swaps {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
}

set unswapped 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr unswapped
    }
}
puts [format "scan swap: %d flops to SDFH, %d flops kept" [expr {[llength $swaps] / 2}] $unswapped]
