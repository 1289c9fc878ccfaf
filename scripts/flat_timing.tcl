# --------------------------------------------------------------
# flat_timing.tcl    Timing across the partition boundaries
# --------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

require_env flat_timing.tcl {SDC_MODE FLAT_CORNER FLAT_LIBS FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF
    FLAT_PARTITION FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_PARTITION_VIEW FLAT_SDC FLAT_REPORT}
require_files flat_timing.tcl [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
    $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF) $::env(FLAT_PARTITION_VIEW) \
    $::env(FLAT_SDC)]

set_thread_count 4

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design $::env(FLAT_TOP)

set partitions [lmap cell [get_cells -quiet -filter "ref_name == $::env(FLAT_PARTITION)"] {
    get_full_name $cell
}]
if {![llength $partitions]} {
    puts stderr "flat_timing.tcl: no instance of $::env(FLAT_PARTITION) in $::env(FLAT_TOP)"
    exit 1
}

# Parasitics and constraints
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The port loads of the SDC come after the first read, and are timed
# wrongly until the top's parasitics are read once more.
read_spef $::env(FLAT_TOP_SPEF)

set report [open $::env(FLAT_REPORT) w]
set failures {}

# --------------------------------------------------------------
# Annotation and constrained endpoints
# --------------------------------------------------------------

set bare [unannotated_drivers]
if {[llength $bare]} {
    lappend failures "[llength $bare] driven nets without parasitics, first [lindex $bare 0]"
}

lassign [unconstrained_endpoints] open unused bounded
if {[llength $open]} {
    lappend failures "[llength $open] unconstrained endpoints, first [lindex $open 0]"
}

# --------------------------------------------------------------
# Slack
# --------------------------------------------------------------

set slack [dict create]
foreach side {max min} check {setup hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    dict set slack $check [list $worst $total]
    if {$worst < 0} {
        lappend failures [format "%s WNS %.3f ns" $check $worst]
    }
}

# --------------------------------------------------------------
# Partition boundaries
# --------------------------------------------------------------

set boundary {}
set boundary_pins [dict create]
foreach partition $partitions {
    set pins_in  {}
    set pins_out {}
    foreach pin [get_pins -of_objects [get_cells $partition]] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && ![llength [get_property $pin clocks]]} {
            lappend pins_in $pin
        } elseif {$direction eq "output"} {
            lappend pins_out $pin
        }
    }
    foreach way {in out} pins [list $pins_in $pins_out] {
        dict set boundary_pins $partition $way $pins
        foreach side {max min} {
            set worst [worst_path through $pins $side]
            if {$worst eq ""} {
                lappend failures "no $side path $way of $partition"
                continue
            }
            lappend boundary [list $partition $way $side {*}$worst]
        }
    }
}

# --------------------------------------------------------------
# Partition clock against its view
# --------------------------------------------------------------

# Predicted leaf latency is the arrival at the partition's clock pin
# plus the view's late insertion delay at that pin's slew.
set clock_pins [dict create]
foreach partition $partitions {
    foreach pin [get_pins -of_objects [get_cells $partition]] {
        if {[llength [get_property $pin clocks]]} {
            dict set clock_pins $partition $pin
        }
    }
    if {![dict exists $clock_pins $partition]} {
        error "$partition has no clock pin"
    }
}
set clock [lindex [get_property [dict get $clock_pins [lindex $partitions 0]] clocks] 0]

set top_leaves {}
set leaves [dict create]
foreach pin [register_leaves $clock] {
    set name [get_full_name $pin]
    set owner ""
    foreach partition $partitions {
        if {[string first "$partition/" $name] == 0} {
            set owner $partition
            break
        }
    }
    if {$owner eq ""} {
        lappend top_leaves [clock_arrival $pin]
    } else {
        dict lappend leaves $owner [clock_arrival $pin]
    }
}
if {![llength $top_leaves]} {
    error "no register of [get_full_name $clock] at the top"
}
set top_mean [mean $top_leaves]

set alignment {}
foreach partition $partitions {
    set clock_pin [dict get $clock_pins $partition]
    if {![dict exists $leaves $partition]} {
        error "no register of [get_full_name $clock] in $partition"
    }
    set arrival [clock_arrival $clock_pin]
    set slew    [get_property $clock_pin slew_max_rise]
    set insertion [view_insertion $::env(FLAT_PARTITION_VIEW) \
                       [get_property $clock_pin name] max $slew]
    set inner [dict get $leaves $partition]
    lappend alignment [list $partition $arrival $slew $insertion [expr {$arrival + $insertion}] \
                           [mean $inner] [tcl::mathfunc::min {*}$inner] [tcl::mathfunc::max {*}$inner]]
}

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

puts $report [format "%-24s %s" mode $::env(SDC_MODE)]
puts $report [format "%-24s %s" corner $::env(FLAT_CORNER)]
puts $report [format "%-24s %s" partitions [join $partitions " "]]
foreach check {setup hold} {
    lassign [dict get $slack $check] worst total
    puts $report [format "%-24s %8.3f ns" "$check WNS" $worst]
    puts $report [format "%-24s %8.3f ns" "$check TNS" $total]
}
foreach side {max min} check {setup hold} {
    set worst {}
    foreach row $boundary {
        if {[lindex $row 2] eq $side} {
            lappend worst [lindex $row 3]
        }
    }
    if {[llength $worst]} {
        puts $report [format "%-24s %8.3f ns" "boundary $check" [tcl::mathfunc::min {*}$worst]]
    }
}
puts $report [format "%-24s %d" "unconstrained endpoints" [llength $open]]
puts $report [format "%-24s %d" "bounded by max delay" [llength $bounded]]
puts $report [format "%-24s %d" "unused input ports" [llength $unused]]
puts $report [format "%-24s %d" "unannotated nets" [llength $bare]]

puts $report "\nBoundary paths, worst each way"
puts $report [format "%-10s %-4s %-6s %8s  %s" partition way check slack "startpoint -> endpoint"]
foreach row $boundary {
    lassign $row partition way side worst from to
    puts $report [format "%-10s %-4s %-6s %8.3f  %s -> %s" $partition $way \
                      [dict get {max setup min hold} $side] $worst $from $to]
}

puts $report "\nPartition clock, late rising arrivals in ns"
puts $report [format "%-10s %7s %6s %7s %9s %9s %9s %9s %8s %8s" partition pin slew view \
                  predicted "leaf mean" "leaf min" "leaf max" "view-top" "flat-top"]
foreach row $alignment {
    lassign $row partition arrival slew insertion predicted inner_mean inner_min inner_max
    puts $report [format "%-10s %7.3f %6.3f %7.3f %9.3f %9.3f %9.3f %9.3f %+8.3f %+8.3f" \
                      $partition $arrival $slew $insertion $predicted $inner_mean $inner_min \
                      $inner_max [expr {$predicted - $top_mean}] [expr {$inner_mean - $top_mean}]]
}
puts $report [format "%-10s %7s %6s %7s %9s %9.3f %9.3f %9.3f" top "" "" "" "" $top_mean \
                  [tcl::mathfunc::min {*}$top_leaves] [tcl::mathfunc::max {*}$top_leaves]]

if {[llength $unused]} {
    puts $report "\nInput ports that drive nothing: [join $unused { }]"
}

puts $report "\nResult: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
foreach failure $failures {
    puts $report "  $failure"
}
close $report

# Paths
set paths [file rootname $::env(FLAT_REPORT)]_paths.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $paths
report_checks -path_delay max -fields {slew cap} -digits 3 >> $paths
report_checks -path_delay min -fields {slew cap} -digits 3 >> $paths
foreach row $boundary {
    lassign $row partition way side
    report_checks -through [dict get $boundary_pins $partition $way] -path_delay $side \
        -fields {slew cap} -digits 3 >> $paths
}

foreach failure $failures {
    puts stderr "flat_timing.tcl: $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
