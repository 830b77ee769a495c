# ============================================================================
# clock_table.tcl  Per-region clock table of a built clock tree
# ============================================================================

# openroad -no_init -exit scripts/clock_table.tcl, with the variables
#   CLOCK_ODB              database with a built clock tree
#   SPEF_FILE              extracted parasitics, else estimated
#   CLOCK_REPORT           report file
#   CLOCK_INSERTION_LIMIT  insertion limit in ps, both clocks
#   CLOCK_SKEW_LIMIT       skew limit in ps, both clocks
#   CLOCK_GATED_LIMIT      least gated share of clk_core flip-flops in percent

source flow/settings.tcl
source flow/scripts/session.tcl

set odb_file        [setting_from_env CLOCK_ODB $build_dir/6_final.odb]
set spef_file       [setting_from_env SPEF_FILE ""]
set report_file     [setting_from_env CLOCK_REPORT $build_dir/reports/clock_table.txt]
set insertion_limit [setting_from_env CLOCK_INSERTION_LIMIT 350.0]
set skew_limit      [setting_from_env CLOCK_SKEW_LIMIT 80.0]
set gated_limit     [setting_from_env CLOCK_GATED_LIMIT 85.0]

set regions {
    ACT_A u_cg_act_a.u_icg
    ACT_B u_cg_act_b.u_icg
    COV   u_cg_cov.u_icg
    SOLVE u_cg_solve.u_icg
    CAP   u_cg_cap.u_icg
}

foreach file [concat $odb_file $spef_file] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}
open_stage $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock network trace
# ----------------------------------------------------------------------------

# Buffers and inverters are passed through, a clock gate ends the trace, and
# any other load on a clock net is an unknown sink. Repeaters are counted so
# that a database without a tree can be told apart.
proc trace {net} {
    set found [dict create flops {} macros {} gates {} unknown {} repeaters 0]
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                dict lappend found macros $iterm
            } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
                dict lappend found gates [$inst getName]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                dict incr found repeaters
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {$pin eq "CLK"} {
                dict lappend found flops $iterm
            } else {
                dict lappend found unknown $iterm
            }
        }
    }
    return $found
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no $name port net in $::odb_file"
    }
    return [$bterm getNet]
}

set problems {}
set found(CTRL) [trace [port_net clk_core]]
set found(clk_orx) [trace [port_net clk_orx]]
foreach {region gate} $regions {
    set inst [$block findInst $gate]
    if {$inst eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} {
        puts "FAIL  gate $gate or its GCLK net not found"
        exit 1
    }
    set found($region) [trace [[$inst findITerm GCLK] getNet]]
    if {$gate ni [dict get $found(CTRL) gates]} {
        lappend problems "gate $gate is not on clk_core"
    }
}
set region_names [concat [dict keys $regions] CTRL clk_orx]

# Without a repeater between root and sinks every region hangs on its root
# net, which is the placed state.
set treeless {}
foreach region $region_names {
    if {[dict get $found($region) repeaters] == 0} {
        lappend treeless $region
    }
}
if {[llength $treeless] == [llength $region_names]} {
    puts "FAIL  no clock tree in $odb_file: clk_core, the gate outputs and clk_orx drive their sinks directly"
    exit 1
}
foreach region $treeless {
    lappend problems "no clock tree in region $region"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted, $spef_file"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The constraints take the tree as built, so every clock is propagated and
# the port budgets refer to the mean arrival.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# Insertion is judged with the 5% late derate of the constraints, as the
# clock budget in the specification counts it.

# Latency of the active edge at a clock pin: the late arrival less the time
# of the source clock edge. Negative-edge cells are active on a fall.
proc pin_latency {iterm} {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        error "no timing pin $name"
    }
    set transition rise
    if {[regexp {^(DFFL|SDFL|DLL)} [[$inst getMaster] getName]]} {
        set transition fall
    }
    # The property query brings the arrivals of the pin up to date, which
    # the path query alone does not.
    set pin [lindex $pins 0]
    if {[get_property $pin arrival_max_$transition] eq ""} {
        error "no clock arrival at $name"
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
    if {$path eq "NULL" || $path eq ""} {
        error "no clock arrival at $name"
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
        error "no propagated clock at $name: [$path tag]"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    return [list $clock [sta::time_sta_ui $latency]]
}

proc region_arrivals {region expected_clock} {
    set times {}
    foreach iterm [concat [dict get $::found($region) flops] [dict get $::found($region) macros]] {
        lassign [pin_latency $iterm] clock latency
        if {$clock ne $expected_clock} {
            error "[[$iterm getInst] getName] in $region is timed on $clock"
        }
        lappend times $latency
    }
    return $times
}

foreach region $region_names {
    set clock [expr {$region eq "clk_orx" ? "clk_orx" : "clk_core"}]
    set arrivals($region) [region_arrivals $region $clock]
    foreach iterm [dict get $found($region) unknown] {
        lappend problems "unknown load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] in $region"
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_flops 0
foreach region [concat [dict keys $regions] CTRL] {
    incr core_flops [llength [dict get $found($region) flops]]
}

proc spread {values} {
    if {![llength $values]} {
        return {"" "" ""}
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low $high [expr {$high - $low}]]
}

set lines {}
lappend lines "Clock table of $odb_file"
lappend lines "SS corner, propagated clocks, 5% late derate, parasitics $parasitics."
lappend lines "Arrivals are latencies of the active edge in ps, locations in um from the"
lappend lines "core origin. Sinks are flip-flop and macro clock pins."
lappend lines ""

set columns "%-8s %-18s %-17s %8s %8s %8s %7s %6s %6s %7s"
lappend lines [format $columns Region Gate Location Gate Earliest Latest Skew Flops Macros Share]
lappend lines [format $columns "" "" "x, y um" "ps" "ps" "ps" "ps" "" "" ""]
foreach region $region_names {
    set gate "-"
    set location "-"
    set gate_arrival "-"
    if {[dict exists $regions $region]} {
        set gate [dict get $regions $region]
        set inst [$block findInst $gate]
        set origin [$inst getLocation]
        set location [format "%.2f, %.2f" [expr {double([lindex $origin 0] - [$core xMin]) / $dbu}] \
                          [expr {double([lindex $origin 1] - [$core yMin]) / $dbu}]]
        set gate_arrival [format "%.1f" [lindex [pin_latency [$inst findITerm CLK]] 1]]
        set gate [lindex [split $gate .] 0]
    }
    lassign [spread $arrivals($region)] low high skew
    set flops [llength [dict get $found($region) flops]]
    set macros [llength [dict get $found($region) macros]]
    set share "-"
    if {$region ne "clk_orx" && $core_flops > 0} {
        set share [format "%.1f%%" [expr {100.0 * $flops / $core_flops}]]
    }
    if {$low eq ""} {
        lappend problems "no sinks in region $region"
        lappend lines [format $columns $region $gate $location $gate_arrival - - - $flops $macros $share]
        continue
    }
    lappend lines [format "%-8s %-18s %-17s %8s %8.1f %8.1f %7.1f %6d %6d %7s" $region $gate $location \
                       $gate_arrival $low $high $skew $flops $macros $share]
}
lappend lines ""

# ----------------------------------------------------------------------------
# Worst sink of each region, stage by stage
# ----------------------------------------------------------------------------

proc pin_arrival {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq ""} {
        error "no clock arrival at $name"
    }
    return $arrival
}

proc worst_sink {region clock} {
    set worst ""
    set worst_latency -1e9
    foreach iterm [concat [dict get $::found($region) flops] [dict get $::found($region) macros]] {
        set latency [lindex [pin_latency $iterm] 1]
        if {$latency > $worst_latency} {
            set worst_latency $latency
            set worst $iterm
        }
    }
    return $worst
}

# Each stage is a driver of the path: its cell delay from input to output,
# and the wire delay from its output to the next input.
proc clock_stages {sink} {
    set stages {}
    set load $sink
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$load getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        if {$driver eq ""} {
            set stages [linsert $stages 0 [list "[$net getName] (port)" - 0 0 0 [pin_arrival $load_name] [llength [$net getITerms]]]]
            break
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set input_name "[$inst getName]/$input"
        set output_name "[$inst getName]/[[$driver getMTerm] getName]"
        set box [$inst getBBox]
        set cell [expr {[pin_arrival $output_name] - [pin_arrival $input_name]}]
        set wire [expr {[pin_arrival $load_name] - [pin_arrival $output_name]}]
        set stages [linsert $stages 0 [list [$inst getName] [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
            $cell $wire [llength [$net getITerms]]]]
        set load [$inst findITerm $input]
    }
    return $stages
}

foreach region $region_names {
    set clock [expr {$region eq "clk_orx" ? "clk_orx" : "clk_core"}]
    set sink [worst_sink $region $clock]
    if {$sink eq ""} {
        continue
    }
    lappend lines "Worst sink of $region: [[$sink getInst] getName]/[[$sink getMTerm] getName]"
    set stage_columns "  %-44s %-22s %15s %7s %7s %5s"
    lappend lines [format $stage_columns Stage Cell "x, y um" "cell ps" "wire ps" Pins]
    foreach stage [clock_stages $sink] {
        lassign $stage name cell x y cell_delay wire_delay pins
        if {$cell eq "-"} {
            lappend lines [format $stage_columns $name - - - [format %.1f $wire_delay] $pins]
            continue
        }
        lappend lines [format $stage_columns [string range $name 0 43] [string range $cell 0 21] \
            [format "%.1f, %.1f" $x $y] [format %.1f $cell_delay] \
            [format %.1f $wire_delay] $pins]
    }
    lappend lines ""
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set core_arrivals {}
foreach region [concat [dict keys $regions] CTRL] {
    set core_arrivals [concat $core_arrivals $arrivals($region)]
}
set gated_flops [expr {$core_flops - [llength [dict get $found(CTRL) flops]]}]
set gated_share 0.0
if {$core_flops > 0} {
    set gated_share [expr {100.0 * $gated_flops / $core_flops}]
}

set verdicts {}
proc judge {ok text} {
    lappend ::lines [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        lappend ::verdicts $text
    }
}

foreach {clock values} [list clk_core $core_arrivals clk_orx $arrivals(clk_orx)] {
    lassign [spread $values] low high skew
    if {$low eq ""} {
        judge 0 "$clock has no sinks"
        continue
    }
    judge [expr {$high <= $insertion_limit}] \
        [format "%-8s max insertion %6.1f ps (limit %.0f ps)" $clock $high $insertion_limit]
    judge [expr {$skew <= $skew_limit}] \
        [format "%-8s skew over all sinks %6.1f ps (limit %.0f ps), %d sinks" $clock $skew $skew_limit [llength $values]]
}
judge [expr {$gated_share >= $gated_limit}] \
    [format "%-8s gated share %.2f%% (%d of %d flip-flops, least %.0f%%)" clk_core $gated_share \
         $gated_flops $core_flops $gated_limit]
foreach problem $problems {
    judge 0 $problem
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {[llength $verdicts]} {
    puts "[llength $verdicts] limits missed or checks failed"
    exit 1
}
