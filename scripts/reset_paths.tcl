# --------------------------------------------------------------
# reset_paths.tcl    Scan flop to reset pin paths in shift mode
# --------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

require_env reset_paths.tcl {RESET_REPORT RESET_LEVEL}
load_level reset_paths.tcl

# Recovery and removal are the checks that end at a reset pin.
set ::sta_recovery_removal_checks_enabled 1

set report [open $::env(RESET_REPORT) w]
set failures {}

# --------------------------------------------------------------
# Reset and set pins, scan flops
# --------------------------------------------------------------

set cell_pins [get_pins -quiet -hierarchical {*/RESET_B */SET_B}]
if {![llength $cell_pins]} {
    error "no RESET_B or SET_B pin in $::env(RESET_LEVEL)"
}

# At the top a partition is its timing view, and its reset input stands
# for the reset pins inside.
set partition_pins [get_pins -quiet */eq_rst_n]
set reset_pins [concat $cell_pins $partition_pins]

set scan_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend scan_clocks $pin
    }
}
if {![llength $scan_clocks]} {
    error "no scan flop in $::env(RESET_LEVEL)"
}

# --------------------------------------------------------------
# Search
# --------------------------------------------------------------

# Every reset pin that any path reaches, which shows that the search ran
# on a timed graph. In shift mode these paths start at the raw reset
# ports.
set limit [expr {[llength $reset_pins] + 1}]
set reached [find_timing_paths -to $reset_pins -path_delay max -unconstrained \
                 -group_path_count $limit -endpoint_path_count 1]
set reached_pins [lsort -unique [lmap end $reached {
    get_full_name [get_property $end endpoint]
}]]
if {![llength $reached_pins]} {
    lappend failures "no path reaches any of the [llength $reset_pins] reset pins"
}

set found [find_timing_paths -from $scan_clocks -to $reset_pins -path_delay max -unconstrained \
               -group_path_count $limit -endpoint_path_count 1]
set paths {}
foreach end $found {
    lappend paths [list [get_full_name [get_property $end startpoint]] \
                       [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
if {[llength $paths]} {
    lappend failures "[llength $paths] reset pins reached from a scan flop"
}

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

puts $report [format "%-28s %s" level $::env(RESET_LEVEL)]
puts $report [format "%-28s %s" mode $::env(SDC_MODE)]
puts $report [format "%-28s %s" corner $::env(LEVEL_CORNER)]
puts $report [format "%-28s %d" "reset and set pins" [llength $cell_pins]]
puts $report [format "%-28s %d" "partition reset inputs" [llength $partition_pins]]
puts $report [format "%-28s %d" "scan flops" [llength $scan_clocks]]
puts $report [format "%-28s %d" "reset pins reached" [llength $reached_pins]]
puts $report [format "%-28s %d" "paths from scan flops" [llength $paths]]
if {[llength $paths]} {
    puts $report "\nPaths from scan flops, first 20"
    foreach path [lrange $paths 0 19] {
        lassign $path from to slack
        puts $report [format "  %-44s -> %-44s %s" $from $to $slack]
    }
}
puts $report "\nResult: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
foreach failure $failures {
    puts $report "  $failure"
}
close $report

if {[llength $found]} {
    report_checks -from $scan_clocks -to $reset_pins -path_delay max -unconstrained \
        -fields {slew cap} -digits 3 > [file rootname $::env(RESET_REPORT)]_paths.txt
}

foreach failure $failures {
    puts stderr "reset_paths.tcl: $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
