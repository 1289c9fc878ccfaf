# --------------------------------------------------------------
# clock_report.tcl    Clock-tree latency, skew and slew of a level
# --------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

require_env clock_report.tcl {CLOCK_REPORT}
load_level clock_report.tcl

set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-24s %s" mode $::env(SDC_MODE)]
puts $report [format "%-24s %s" corner $::env(LEVEL_CORNER)]

# Macros by the clock that reaches their clock pin
set macro_pins [dict create]
foreach cell [get_cells *] {
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach clock [get_property $pin clocks] {
            dict lappend macro_pins [get_full_name $clock] $pin
        }
    }
}

foreach clock [all_clocks] {
    set name [get_full_name $clock]

    # Register leaves
    set late  {}
    set early {}
    foreach pin [register_leaves $clock] {
        lappend late [clock_arrival $pin]
        lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} {
        error "no register of $name"
    }
    set low  [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    set center [mean $late]

    puts $report "\nClock $name, [format %.3f [get_property $clock period]] ns"
    puts $report [format "%-24s %d" "register leaves" [llength $late]]
    puts $report [format "%-24s %.3f ns" "earliest early arrival" [tcl::mathfunc::min {*}$early]]
    puts $report [format "%-24s %.3f to %.3f ns" "late latency" $low $high]
    puts $report [format "%-24s %.3f ns" "mean late latency" $center]
    puts $report [format "%-24s %.3f ns" "skew (late spread)" [expr {$high - $low}]]

    # Tree pins, slew for information
    set worst_slew 0.0
    set worst_pin ""
    foreach pin [clock_tree_pins $clock] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {[string is double -strict $slew] && $slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts $report [format "%-24s %.3f ns at %s" "max tree slew (info)" $worst_slew $worst_pin]

    # Macro clock pins against the register mean
    if {[dict exists $macro_pins $name]} {
        puts $report [format "\n%-36s %8s %8s %8s %8s" "macro clock pin" early late slew advance]
        foreach pin [dict get $macro_pins $name] {
            set arrival [clock_arrival $pin]
            puts $report [format "%-36s %8.3f %8.3f %8.3f %8.3f" [get_full_name $pin] \
                              [get_property $pin arrival_min_rise] $arrival \
                              [get_property $pin slew_max_rise] [expr {$center - $arrival}]]
        }
    }
}
# Clock gates and the tree below each
# Each gate is found by its cell. Its leaves are the register clock pins
# that its output reaches through buffers and inverters, and a gate met
# on the way is a nested gate, whose own leaves are reported on its line.
set gate_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gate_cells]} {
    set block [ord::get_db_block]
    set all_late {}
    foreach pin [register_leaves [lindex [all_clocks] 0]] {
        lappend all_late [clock_arrival $pin]
    }
    set all_center [mean $all_late]
    puts $report [format "\n%-52s %6s %7s %7s %7s %7s %7s" "clock gate" flops nested gate_clk leaf_mean insertion offset]
    foreach cell $gate_cells {
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        set queue [list [[$inst findITerm GCLK] getNet]]
        set leaves {}
        set nested 0
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                set load   [$iterm getInst]
                set master [[$load getMaster] getName]
                set term   [[$iterm getMTerm] getName]
                if {$master eq "sg13g2_slgcp_1"} {
                    incr nested
                } elseif {[string match sg13g2_buf_* $master]} {
                    lappend queue [[$load findITerm X] getNet]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend queue [[$load findITerm Y] getNet]
                } elseif {$term eq "CLK"} {
                    lappend leaves [get_pins "[$load getName]/CLK"]
                }
            }
        }
        set gate_clock [clock_arrival [get_pins $name/CLK]]
        if {![llength $leaves]} {
            puts $report [format "%-52s %6d %7d %7.3f %7s %7s %7s" $name 0 $nested $gate_clock - - -]
            continue
        }
        set late {}
        foreach pin $leaves {
            lappend late [clock_arrival $pin]
        }
        set center [mean $late]
        puts $report [format "%-52s %6d %7d %7.3f %7.3f %7.3f %+7.3f" $name [llength $leaves] $nested \
                          $gate_clock $center [expr {$center - $gate_clock}] [expr {$center - $all_center}]]
    }
}
close $report
exit 0
