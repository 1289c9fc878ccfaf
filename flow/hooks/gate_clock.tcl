# --------------------------------------------------------------
# gate_clock.tcl    Clock structure of the clock gates
# --------------------------------------------------------------

# The clock gates are found by their cell (CLOCK_GATE_CELL). Each one
# drives a subtree of its own, which the tree builder builds first and
# then hangs on the tree above it. The structure is set here on both
# sides of the tree builder:
#
#   gate_clock_place_report  (before the tree) lists where each gate
#                       stands against the middle of its sinks; the
#                       gates keep the placer's places (reason below).
#   gate_clock_balance  (after the tree, before timing repair) measures
#                       where each gate's register leaves land against
#                       the mean of all the clock's register leaves and
#                       hangs a gate that lands off by more than
#                       GATE_CLOCK_TOLERANCE on another net of the tree
#                       above it: one of the same polarity and gating,
#                       whose arrival lies the offset earlier or later.
#                       The nearest few are tried and measured at both
#                       corners; one is kept only if it brings the sum
#                       of both corners' offsets down by more than the
#                       tolerance without a slew over
#                       GATE_CLOCK_MAX_SLEW (slow corner) at any load of
#                       the new net, and the standing net stays
#                       otherwise. Buffers left without a load are
#                       removed.
#
# Free-running gates are balanced first, then the gates nested behind
# them, so that each nested gate is judged on its parent's new place.
# The balance runs right after the tree, again once the SRAMs' own clock
# buffers load their taps (which slows the branches they hang on), and
# once after timing repair as a report only. Each writes a table to
# REPORTS_DIR.

source $::env(FLOW_DIR)/hooks/clock_arrival.tcl

# Clock gates, as database instances, by a query on their cell
proc gate_clock_cells {} {
    set block [ord::get_db_block]
    set gates {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"] {
        lappend gates [$block findInst [get_full_name $cell]]
    }
    if {![llength $gates]} {
        utl::error FLW 960 "No clock gate of cell $::env(CLOCK_GATE_CELL)"
    }
    return $gates
}

proc gate_clock_is_gate {inst} {
    expr {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)}
}

# Output net of a tree buffer or inverter, or "" for any other cell
proc gate_clock_through {inst} {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $cell]} {
        set out [$inst findITerm X]
    } elseif {[string match sg13g2_inv_* $cell]} {
        set out [$inst findITerm Y]
    } else {
        return ""
    }
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        return ""
    }
    return [$out getNet]
}

# Sinks below a clock net, through buffers and inverters: the clock
# pins of registers and of nested gates (whose own subtrees are not
# entered), as instance terminals.
proc gate_clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[gate_clock_is_gate $inst]} {
                lappend sinks $load
                continue
            }
            set next [gate_clock_through $inst]
            if {$next ne ""} {
                lappend queue $next
            } elseif {[[$load getMTerm] getName] eq "CLK"} {
                lappend sinks $load
            }
        }
    }
    return $sinks
}

# Register clock pins (STA pins) below a gate, nested gates' included
proc gate_clock_leaves {gate} {
    set leaves {}
    set queue [list $gate]
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach sink [gate_clock_sinks [[$inst findITerm GCLK] getNet]] {
            set load [$sink getInst]
            if {[gate_clock_is_gate $load]} {
                lappend queue $load
            } elseif {![$load isBlock]} {
                lappend leaves [get_pins [$load getName]/CLK]
            }
        }
    }
    return $leaves
}

# The gate whose output clocks this gate, or "" for a free-running one
proc gate_clock_parent {gate} {
    set net [[$gate findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[gate_clock_is_gate $inst]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

# Nesting depth: 0 for a free-running gate
proc gate_clock_depth {gate} {
    set depth 0
    set parent [gate_clock_parent $gate]
    while {$parent ne ""} {
        incr depth
        set parent [gate_clock_parent $parent]
    }
    return $depth
}

proc gate_clock_mean {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $scene]}]
    }
    expr {$sum / [llength $pins]}
}

# --------------------------------------------------------------
# Before the tree: where the gates stand
# --------------------------------------------------------------
# Each gate keeps the place that the timing-driven placer gave it,
# between its enable logic and its sinks. Moving every gate to the
# middle of its sinks was tried on both levels: the tree builder then
# hung the nested gates deeper, the partition's registers came 0.15 ns
# later at the slow corner and the top's 0.5 ns, with more clock and
# hold buffers and no smaller spread (run record of the power
# recovery, section 5). The table gives each gate's distance from the
# middle of its sinks, for the record.
proc gate_clock_place_report {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $::env(REPORTS_DIR)/4_gate_place.rpt w]
    puts $report [format "%-52s %5s %6s %8s %8s %12s" "clock gate" depth sinks "x um" "y um" "off middle"]
    set rows {}
    foreach gate [gate_clock_cells] {
        set sinks [gate_clock_sinks [[$gate findITerm GCLK] getNet]]
        if {![llength $sinks]} {
            utl::error FLW 961 "Clock gate [$gate getName] clocks nothing"
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $sinks {
            lassign [$sink getAvgXY] ok x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lassign [[$gate findITerm CLK] getAvgXY] ok x y
        set off [expr {(abs($x - $sum_x / [llength $sinks]) + abs($y - $sum_y / [llength $sinks])) / $dbu}]
        lappend rows [list [$gate getName] [gate_clock_depth $gate] [llength $sinks] \
            [expr {$x / $dbu}] [expr {$y / $dbu}] $off]
    }
    foreach row [lsort -index 0 $rows] {
        puts $report [format "%-52s %5d %6d %8.1f %8.1f %12.1f" {*}$row]
    }
    close $report
    utl::info FLW 962 "[llength $rows] clock gates found"
}

# --------------------------------------------------------------
# After the tree: each gate's leaves on the registers' mean
# --------------------------------------------------------------

# Nets of the tree below a root net with the root's polarity, neither
# behind a gate nor inside an SRAM's own clock buffer
proc gate_clock_taps {root} {
    set taps [list $root]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set next [gate_clock_through $inst]
            if {$next eq "" || [string match *_clock_buffer [$inst getName]]} {
                continue
            }
            set polarity [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
            if {!$polarity} {
                lappend taps $next
            }
            lappend queue [list $next $polarity]
        }
    }
    return $taps
}

# The root of the gating domain that a gate hangs in: the clock port's
# net or the parent gate's output net
proc gate_clock_domain_root {gate} {
    set parent [gate_clock_parent $gate]
    if {$parent ne ""} {
        return [[$parent findITerm GCLK] getNet]
    }
    set block [ord::get_db_block]
    set source [lindex [get_property [lindex [all_clocks] 0] sources] 0]
    return [[$block findBTerm [get_full_name $source]] getNet]
}

proc gate_clock_driver_pin {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    set port [lindex [$net getBTerms] 0]
    return [get_ports [$port getName]]
}

proc gate_clock_loads {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Buffers and inverters of the tree that drive nothing any more
proc gate_clock_prune {net} {
    set removed 0
    while {$net ne "NULL" && [gate_clock_loads $net] == 0 && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[gate_clock_through $inst] eq "" || [$inst isDoNotTouch]} {
            break
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

# Largest slew at the slow corner over the loads of a net
proc gate_clock_net_slew {net} {
    set worst 0.0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    return $worst
}

# Offsets at both corners of a gate's leaves from the registers' means
proc gate_clock_offsets {leaves means} {
    estimate_parasitics -placement
    list [expr {[gate_clock_mean $leaves slow] - [dict get $means slow]}] \
         [expr {[gate_clock_mean $leaves fast] - [dict get $means fast]}]
}

# Balances the gates and writes REPORTS_DIR/NAME.rpt. With a tolerance
# of "report" it moves nothing and only writes the table.
proc gate_clock_balance {name {tolerance ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock [lindex [all_clocks] 0]
    if {$tolerance eq ""} {
        set tolerance $::env(GATE_CLOCK_TOLERANCE)
    } elseif {$tolerance eq "report"} {
        set tolerance 1e9
    }
    set reach_limit [expr {$::env(GATE_CLOCK_REACH) * $dbu}]
    set max_slew $::env(GATE_CLOCK_MAX_SLEW)

    # Gates by depth, free-running first
    set order {}
    foreach gate [gate_clock_cells] {
        lappend order [list [gate_clock_depth $gate] [$gate getName]]
    }
    set order [lsort -index 1 $order]
    set order [lsort -integer -index 0 $order]

    estimate_parasitics -placement
    foreach scene {slow fast} {
        dict set means $scene [lindex [register_latency $clock $scene] 1]
    }

    set report [open $::env(REPORTS_DIR)/$name.rpt w]
    puts $report [format "register mean %.3f ns slow, %.3f ns fast; tolerance %g ns slow" \
        [dict get $means slow] [dict get $means fast] $tolerance]
    puts $report [format "%-52s %5s %6s %8s %8s %8s %8s %s" "clock gate" depth leaves \
        "off slow" "off fast" "new slow" "new fast" tap]
    set moved 0
    set pruned 0
    foreach entry $order {
        lassign $entry depth gate_name
        set gate   [$block findInst $gate_name]
        set pin    [$gate findITerm CLK]
        set leaves [gate_clock_leaves $gate]
        if {![llength $leaves]} {
            continue
        }
        lassign [gate_clock_offsets $leaves $means] off_slow off_fast
        set standing [$pin getNet]
        set best $standing
        set best_cost [expr {abs($off_slow) + abs($off_fast)}]
        set best_offsets [list $off_slow $off_fast]
        if {abs($off_slow) > $tolerance} {
            set aim [expr {[clock_arrival [get_pins $gate_name/CLK] slow] - $off_slow}]
            lassign [$pin getAvgXY] ok pin_x pin_y
            set ranked {}
            foreach net [gate_clock_taps [gate_clock_domain_root $gate]] {
                if {$net eq $standing || [gate_clock_loads $net] >= 8} {
                    continue
                }
                set reach 1e12
                foreach term [$net getITerms] {
                    lassign [$term getAvgXY] ok x y
                    set reach [expr {min($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
                }
                if {$reach > $reach_limit} {
                    continue
                }
                # 0.05 ns for each 100 um of new wire
                set cost [expr {abs([clock_arrival [gate_clock_driver_pin $net] slow] - $aim) \
                    + 0.0005 * $reach / $dbu}]
                lappend ranked [list $cost $net]
            }
            foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(GATE_CLOCK_TRIALS) - 1}]] {
                set net [lindex $candidate 1]
                $pin disconnect
                $pin connect $net
                set offsets [gate_clock_offsets $leaves $means]
                set cost [expr {abs([lindex $offsets 0]) + abs([lindex $offsets 1])}]
                if {$cost < $best_cost - $tolerance && [gate_clock_net_slew $net] <= $max_slew} {
                    set best $net
                    set best_cost $cost
                    set best_offsets $offsets
                }
            }
            $pin disconnect
            $pin connect $best
            if {$best ne $standing} {
                incr moved
                incr pruned [gate_clock_prune $standing]
            }
        }
        puts $report [format "%-52s %5d %6d %+8.3f %+8.3f %+8.3f %+8.3f %s" $gate_name $depth [llength $leaves] \
            $off_slow $off_fast {*}$best_offsets [$best getName]]
    }
    estimate_parasitics -placement
    foreach scene {slow fast} {
        lassign [register_latency $clock $scene] low mean high
        puts $report [format "%-5s registers %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
            $scene $low $high $mean [expr {$high - $low}]]
    }
    # The registers that land earliest and latest, for the record
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[$block findInst [get_full_name $cell]] isBlock]
                || [get_property $cell ref_name] eq $::env(CLOCK_GATE_CELL)} {
            continue
        }
        lappend arrivals [list [clock_arrival $pin slow] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    foreach entry [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
        puts $report [format "  %.3f ns slow  %s" {*}$entry]
    }
    puts $report "$moved gates moved to another tap, $pruned tree cells left without load removed"
    close $report
    utl::info FLW 963 "Clock gates ($name): $moved moved to another tap, $pruned tree cells removed"
}
