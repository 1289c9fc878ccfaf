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
close $report
exit 0
