# --------------------------------------------------------------
# eco_timing.tcl    Slack of the registers that an ECO touches
# --------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

require_env eco_timing.tcl {ECO_TIMING_REPORT ECO_TIMING_GROUPS}
load_level eco_timing.tcl

# Worst slack into and out of each group of registers, found by the
# output net's name, as both netlists name them alike.
proc group_pins {pattern pin} {
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
            continue
        }
        set found [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin"]
        if {[llength $found]} {
            lappend pins {*}$found
        }
    }
    return $pins
}

proc worst {kind args} {
    set paths [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return "-"
    }
    return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

# Recovery and removal end at the reset pins. Paths through the clear
# arcs show the assertion of a reset that a clock edge launches.
set ::sta_recovery_removal_checks_enabled 1
set ::sta_preset_clear_arcs_enabled 1

# A timer that ignores the setting finds no path through a clear pin.
set through [find_timing_paths -through [get_pins -hierarchical */RESET_B] \
                 -to [get_pins -hierarchical */D] -path_delay max \
                 -group_path_count 1 -endpoint_path_count 1]
if {![llength $through]} {
    puts stderr "eco_timing.tcl: no path passes a clear pin, so the clear arcs are not timed"
    exit 1
}

set report [open $::env(ECO_TIMING_REPORT) w]
puts $report [format "%-34s %8s %8s %8s %8s %8s %8s %5s" group setup_in hold_in setup_out hold_out \
    recovery removal flops]
foreach pattern $::env(ECO_TIMING_GROUPS) {
    set d [group_pins $pattern D]
    set q [group_pins $pattern Q]
    set r [group_pins $pattern RESET_B]
    if {![llength $d]} {
        puts stderr "eco_timing.tcl: no register matches $pattern"
        exit 1
    }
    set recovery [expr {[llength $r] ? [worst max -to $r] : "-"}]
    set removal  [expr {[llength $r] ? [worst min -to $r] : "-"}]
    puts $report [format "%-34s %8s %8s %8s %8s %8s %8s %5d" $pattern \
        [worst max -to $d] [worst min -to $d] [worst max -from $q] [worst min -from $q] \
        $recovery $removal [llength $d]]
}
close $report
exit 0
