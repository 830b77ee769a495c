# ============================================================================
# clock_tree.tcl  Netlist edits shared by the clock tree stages
# ============================================================================

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "no master $name"
    }
    return $found
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {name master_name x y input output} {
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    $inst setLocation [expr {int(round($x * $::dbu))}] [expr {int(round($y * $::dbu))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc region_nets {root_name} {
    set found {}
    set queue [list [$::block findNet $root_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

proc sink_center {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# A point that falls on a macro moves to the nearest side outside its halo.
proc clear_of_macros {x y} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($::dbu) - 3.0}]
        set y0 [expr {[$box yMin] / double($::dbu) - 3.0}]
        set x1 [expr {[$box xMax] / double($::dbu) + 3.0}]
        set y1 [expr {[$box yMax] / double($::dbu) + 3.0}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                           [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# The enable register of a gate and any inverter after it. The scan flops
# have QN only, so an inverter may stand between register and gate.
proc enable_cells {gate} {
    set cells {}
    set net [[$gate findITerm ENA] getNet]
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq ""} {
            error "[$gate getName]: enable has no driver"
        }
        lappend cells $driver
        set driver_master [[$driver getMaster] getName]
        if {[string match SDFH* $driver_master]} {
            return $cells
        }
        if {![string match INV* $driver_master] || [llength $cells] > 2} {
            error "[$gate getName]: enable is not driven by a register"
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Loads split into groups of at most the given size, by halving the wider
# side of their box.
proc split_groups {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
        lappend keyed [list [$box xMin] [$box yMin] $iterm]
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $keyed]
    set half [expr {[llength $sorted] / 2}]
    set groups {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set members {}
        foreach item $part {
            lappend members [lindex $item 2]
        }
        set groups [concat $groups [split_groups $members $size]]
    }
    return $groups
}

# Every net of a tree that drives registers gets a leaf buffer for each
# group of its registers, placed at the group's centre. All register loads
# gain the same one stage.
proc add_leaf_buffers {root_name size master} {
    set count 0
    foreach net [region_nets $root_name] {
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && ![regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                lappend registers $iterm
            }
        }
        if {![llength $registers]} {
            continue
        }
        foreach group [split_groups $registers $size] {
            lassign [sink_center $group] x y
            set leaf_net [new_net ${root_name}_leaf$count]
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $leaf_net
            }
            new_buffer ${root_name}_leaf_buffer$count $master $x $y $net $leaf_net
            incr count
        }
    }
    return $count
}
