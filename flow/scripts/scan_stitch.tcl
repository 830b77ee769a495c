# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================

source flow/settings.tcl
source flow/scripts/session.tcl
source flow/scripts/clock_tree.tcl
open_stage $build_dir/3_place.odb

set report_dir $build_dir/reports
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# The clock root of a net and the first clock gate on the way, through
# clock gates and buffers.
proc clock_root {net} {
    set gate ""
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gate]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} {
                set gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Regional gates and enable registers
# ----------------------------------------------------------------------------

# The gates stand together at the clock junction under the covariance
# macros, so that one net clocks them all, with their enable registers
# beside them. They move before the chains are formed, so that the chains
# follow them and no chain wire is stretched by a later move.
set regions {
    ACT_A u_cg_act_a.u_icg
    ACT_B u_cg_act_b.u_icg
    COV   u_cg_cov.u_icg
    SOLVE u_cg_solve.u_icg
    CAP   u_cg_cap.u_icg
}
dict for {region gate_name} $regions {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "no regional gate $gate_name"
    }
    lassign [junction_slot $region] x y
    $gate setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    set row [expr {$y - 0.54}]
    foreach cell [enable_cells $gate] {
        $cell setLocation [expr {int($x * $dbu)}] [expr {int($row * $dbu)}]
        set row [expr {$row - 0.54}]
    }
    puts [format "gate %-6s %-20s at %7.2f %7.2f  %5d sinks" $region $gate_name $x $y \
        [llength [[[$gate findITerm GCLK] getNet] getITerms]]]
}
set_dont_use $dont_use_cells
detailed_placement

set flops {}
set roots {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots [$clock_net getName]]} {
        dict set roots [$clock_net getName] [clock_root $clock_net]
    }
    lassign [dict get $roots [$clock_net getName]] root gate
    if {$root eq ""} {
        error "no clock root for [$inst getName]"
    }
    dict lappend flops $root $inst
    dict lappend gated_flops "$root $gate" $inst
}
dict for {root members} $flops {
    puts "scan flops on $root: [llength $members]"
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A synchronizer's first stage stands in its chain right ahead of its second
# stage and never at a chain's end, so that its output reaches no other
# register.
proc flop_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

set second_stage {}
dict for {root members} $flops {
    set by_name {}
    foreach inst $members {
        dict set by_name [flop_name $inst] $inst
    }
    foreach inst $members {
        set name [flop_name $inst]
        if {![regexp {^(.*)meta_q(\[\d+\])?_reg$} $name -> prefix bit]} {
            continue
        }
        set partner ""
        foreach candidate [list ${prefix}sync_q${bit}_reg ${prefix}q${bit}_reg] {
            if {[dict exists $by_name $candidate]} {
                set partner $candidate
            }
        }
        if {$partner eq ""} {
            error "no second stage for $name"
        }
        dict set second_stage $name [dict get $by_name $partner]
    }
}
puts "synchronizer first stages: [dict size $second_stage]"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units are flops, or first and second stage of a synchronizer together.
proc chain_units {members} {
    set firsts {}
    dict for {name partner} $::second_stage {
        dict set firsts [$partner getName] $name
    }
    set units {}
    foreach inst $members {
        set name [flop_name $inst]
        if {[dict exists $::second_stage $name]} {
            continue
        }
        set unit [list $inst]
        if {[dict exists $firsts [$inst getName]]} {
            foreach other $members {
                if {[flop_name $other] eq [dict get $firsts [$inst getName]]} {
                    set unit [list $other $inst]
                }
            }
        }
        lassign [center $inst] x y
        lappend units [list $x $y $unit]
    }
    return $units
}

# Serpentine through bands of the given height, west to east and back.
proc serpentine {units band ascending} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {$y / $band}]
        set key_x [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key_x $unit]
    }
    set order [expr {$ascending ? "-increasing" : "-decreasing"}]
    set sorted [lsort -integer -index 1 -increasing $keyed]
    set sorted [lsort -integer -index 0 $order $sorted]
    set result {}
    foreach item $sorted {
        lappend result [lindex $item 2]
    }
    return $result
}

# A chain runs north along the west half of its stripe and back south along
# the east half, so that both ends lie near the scan pins on the south edge.
proc loop_order {units band} {
    set by_x [lsort -integer -index 0 $units]
    set half [expr {[llength $by_x] / 2}]
    set west [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band 1]
    set east [serpentine [lrange $by_x $half end] $band 0]
    return [concat $west $east]
}

proc flatten {units} {
    set result {}
    foreach unit $units {
        foreach inst [lindex $unit 2] {
            lappend result $inst
        }
    }
    return $result
}

set band [expr {int(round(4.32 * $dbu))}]
set core_chains 8
set chains {}

# clk_core chains take one region after the other, each in serpentine order,
# so that a chain crosses between regions, whose trees are clocked apart, at
# most a few times. The order of the regions keeps neighbours together.
set region_order {
    u_cg_cap.u_icg
    ""
    u_cg_act_b.u_icg
    u_cg_act_a.u_icg
    u_cg_solve.u_icg
    u_cg_cov.u_icg
}
set core_units {}
foreach gate $region_order {
    set key "clk_core $gate"
    if {![dict exists $gated_flops $key]} {
        error "no scan flops behind [expr {$gate eq "" ? "the ungated clk_core" : $gate}]"
    }
    set units [serpentine [chain_units [dict get $gated_flops $key]] $band 1]
    puts [format "region %-18s %5d units" [expr {$gate eq "" ? "CTRL" : $gate}] [llength $units]]
    set core_units [concat $core_units $units]
}
if {[llength [flatten $core_units]] != [llength [dict get $flops clk_core]]} {
    error "clk_core regions hold [llength [flatten $core_units]] of [llength [dict get $flops clk_core]] scan flops"
}
set total [llength $core_units]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [flatten [lrange $core_units $first $last]]
}
lappend chains [flatten [loop_order [chain_units [dict get $flops clk_orx]] $band]]
lappend chains [flatten [loop_order [chain_units [dict get $flops pclk]] $band]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_$main_vt]
set scan_out_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_$main_vt]
# The scan_out gates take scan_en behind the port's input buffer, so that
# the port meets a buffer alone (run route2 hung them on the port's own net,
# which the sign-off command's port_buffers check failed).
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set port_loads [$scan_enable_net getITerms]
if {[llength $port_loads] != 1
    || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "scan stitch: $scan_enable_port does not drive one input buffer alone"
}
set scan_enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]

proc new_signal_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# Each scan port gets a buffer beside its pin.
proc port_buffer_at {port_name buffer_name} {
    set bterm [$::block findBTerm $port_name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $::block $::port_buffer $buffer_name]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return [list $bterm $buffer]
}

set wire_length 0
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set last_inst [lindex $members end]
    if {[dict exists $second_stage [flop_name $last_inst]]} {
        error "chain $chain ends on a synchronizer first stage"
    }

    lassign [port_buffer_at "scan_in\[$chain\]" scan_in_buffer_$chain] in_bterm in_buffer
    [$in_buffer findITerm A] connect [$in_bterm getNet]
    set previous [new_signal_net scan_in_buffered_$chain]
    [$in_buffer findITerm Y] connect $previous

    set previous_inst $in_buffer
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        lassign [center $previous_inst] x0 y0
        lassign [center $inst] x1 y1
        incr wire_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [new_signal_net scan_q_[flop_name $inst]]
            $output connect $previous
        }
        set previous_inst $inst
    }

    # The port was tied low until the chain existed.
    set out_name "scan_out\[$chain\]"
    set out_net [[$block findBTerm $out_name] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    # The chain's end passes only while scan_en is high, so scan_out is low
    # in func and known right after reset, whatever the last flop holds.
    lassign [port_buffer_at $out_name scan_out_buffer_$chain] out_bterm out_buffer
    set out_gate [odb::dbInst_create $block $scan_out_gate scan_out_gate_$chain]
    set gate_box [[lindex [$out_bterm getBPins] 0] getBBox]
    $out_gate setLocation [$gate_box xMin] [$gate_box yMin]
    $out_gate setPlacementStatus PLACED
    set gated [new_signal_net scan_out_gated_$chain]
    [$out_gate findITerm A] connect $previous
    [$out_gate findITerm B] connect $scan_enable_net
    [$out_gate findITerm Y] connect $gated
    [$out_buffer findITerm A] connect $gated
    [$out_buffer findITerm Y] connect $out_net

    set clock [expr {$chain < $core_chains ? "clk_core" : ($chain == $core_chains ? "clk_orx" : "pclk")}]
    puts $report [format "chain %d %-9s %5d flops  first %s  last %s" $chain $clock [llength $members] \
        [flop_name [lindex $members 0]] [flop_name $last_inst]]
    foreach inst $members {
        puts $report "  [flop_name $inst]"
    }
}
close $report
puts [format "scan stitch: %d chains, %.0f um of chain wire" [llength $chains] [expr {double($wire_length) / $dbu}]]
exec grep {^chain} $report_dir/scan_chains.txt >@ stdout

# ----------------------------------------------------------------------------
# Legal placement and database
# ----------------------------------------------------------------------------

# The moved enable registers and the chain wires are repaired on placement
# parasitics. scan_en is free here, as in placement.
read_constraints $sdc_func
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/3_scan.odb
