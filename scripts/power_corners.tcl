# --------------------------------------------------------------
# power_corners.tcl    Routed-level power at one corner
# --------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

require_env power_corners.tcl {SDC_MODE POWER_CORNER POWER_LIBS POWER_TOP POWER_NETLISTS
    POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_REPORT}
set partition_spef     [expr {[info exists ::env(POWER_PARTITION_SPEF)] ? $::env(POWER_PARTITION_SPEF) : ""}]
set partition_activity [expr {[info exists ::env(POWER_PARTITION_ACTIVITY)] ? $::env(POWER_PARTITION_ACTIVITY) : ""}]
require_files power_corners.tcl [concat $::env(POWER_LIBS) $::env(POWER_NETLISTS) $::env(POWER_SPEF) \
    $::env(POWER_SDC) $::env(POWER_ACTIVITY) $partition_spef $partition_activity]

# Activity of the sign-off's workload run
# Each line of the file sets one entry, {density duty}, with the density
# in transitions per second and the hierarchy written with dots. Only
# those lines are evaluated, so that the file's own loop over the pins
# does not run.
proc read_activity {path} {
    namespace eval ::so {}
    array unset ::so::activity
    set channel [open $path r]
    set count 0
    while {[gets $channel line] >= 0} {
        if {[string match {set "::so::activity(*} $line]} {
            eval $line
            incr count
        }
    }
    close $channel
    if {$count == 0} {
        puts stderr "power_corners.tcl: $path holds no activity entries"
        exit 1
    }
    set entries [array get ::so::activity]
    array unset ::so::activity
    return $entries
}

proc activity_name {object} {
    string map {\\ {} / .} [get_full_name $object]
}

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(POWER_TOP)

set partitions {}
if {[info exists ::env(POWER_PARTITION)] && $::env(POWER_PARTITION) ne ""} {
    require_env power_corners.tcl {POWER_PARTITION_SPEF POWER_PARTITION_ACTIVITY}
    set partitions [lmap cell [get_cells -quiet -filter "ref_name == $::env(POWER_PARTITION)"] {
        get_full_name $cell
    }]
    if {![llength $partitions]} {
        puts stderr "power_corners.tcl: no instance of $::env(POWER_PARTITION) in $::env(POWER_TOP)"
        exit 1
    }
}

# Parasitics and constraints
read_spef $::env(POWER_SPEF)
foreach partition $partitions {
    read_spef -path $partition $partition_spef
}
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# A net that crosses into a partition copy is annotated in two parts,
# one from each file, which the timer counts as partly unannotated.
set boundary_nets [dict create]
foreach partition $partitions {
    foreach pin [get_pins -of_objects [get_cells $partition]] {
        foreach net [get_nets -quiet -of_objects $pin] {
            dict set boundary_nets [get_full_name $net] 1
        }
        set inner [get_nets -quiet [get_full_name $pin]]
        if {[llength $inner]} {
            dict set boundary_nets [get_full_name $inner] 1
        }
    }
}
set bare {}
foreach name [unannotated_drivers] {
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : ""}]
    if {$net eq "" || ![dict exists $boundary_nets [get_full_name $net]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    puts stderr "power_corners.tcl: [llength $bare] driven nets without parasitics, first [lindex $bare 0]"
    exit 1
}

# --------------------------------------------------------------
# Activity
# --------------------------------------------------------------

array set level_activity [read_activity $::env(POWER_ACTIVITY)]
if {[llength $partitions]} {
    array set copy_activity [read_activity $partition_activity]
}

# The file gives transitions per second, and set_power_activity takes
# them per time unit of the session (ns).
set time_unit [sta::time_ui_sta 1.0]

# Pins inside a partition copy take the partition's own file with the
# copy's name taken off, and every other pin the level's file.
set matched 0
set driven 0
set missed {}
foreach pin [get_pins -hierarchical *] {
    set name [activity_name $pin]
    set entry ""
    if {[info exists level_activity($name)]} {
        set entry $level_activity($name)
    } else {
        foreach partition $partitions {
            if {[string first "$partition." $name] == 0} {
                set inner [string range $name [string length "$partition."] end]
                if {[info exists copy_activity($inner)]} {
                    set entry $copy_activity($inner)
                }
                break
            }
        }
    }
    set leaf [expr {![get_property $pin is_hierarchical]}]
    if {$leaf && [get_property $pin direction] eq "output"} {
        incr driven
        if {$entry eq ""} {
            lappend missed [get_full_name $pin]
        }
    }
    if {$entry ne ""} {
        lassign $entry density duty
        set_power_activity -pins $pin -density [expr {$density * $time_unit}] -duty $duty
        incr matched
    }
}
foreach port [get_ports *] {
    set name [activity_name $port]
    if {[info exists level_activity($name)]} {
        lassign $level_activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * $time_unit}] -duty $duty
    }
}

# More than a few driver pins without an entry means that the activity
# belongs to another netlist.
set limit [expr {[info exists ::env(POWER_MISSED_PCT)] ? $::env(POWER_MISSED_PCT) : 2.0}]
set missed_pct [expr {100.0 * [llength $missed] / max($driven, 1)}]

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

proc group_power {cells} {
    set sums {0 0 0 0}
    foreach cell $cells {
        set values [sta::instance_power $cell [sta::cmd_scene]]
        set sums [lmap sum $sums value [lrange $values 0 3] {expr {$sum + $value}}]
    }
    return $sums
}

set report [open $::env(POWER_REPORT) w]
puts $report [format "%-10s %s" level $::env(POWER_TOP)]
puts $report [format "%-10s %s" corner $::env(POWER_CORNER)]
puts $report [format "%-10s %s" mode $::env(SDC_MODE)]
puts $report [format "%-10s %d pins, %d of %d driver pins without activity (%.2f %%)" \
    activity $matched [llength $missed] $driven $missed_pct]

with_output_to_variable text {report_power -digits 6}
puts $report $text

# Own logic, macros and each partition copy
set groups [dict create]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set name [get_full_name $cell]
    set group own
    foreach partition $partitions {
        if {[string first "$partition/" $name] == 0} {
            set group $partition
            break
        }
    }
    if {$group eq "own" && [get_property $cell is_memory]} {
        set group srams
    } elseif {$group ne "own" && [get_property $cell is_memory]} {
        set group "$group srams"
    }
    dict lappend groups $group $cell
}
puts $report [format "%-20s %12s %12s %12s %12s" group internal_mw switching_mw leakage_mw total_mw]
set total 0.0
foreach group [lsort [dict keys $groups]] {
    set sums [group_power [dict get $groups $group]]
    lassign $sums internal switching leakage sum
    set total [expr {$total + $sum}]
    puts $report [format "%-20s %12.3f %12.3f %12.4f %12.3f" $group \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
}
puts $report [format "%-20s %51.3f" total [expr {$total * 1e3}]]

set result pass
if {$missed_pct > $limit} {
    set result FAIL
    puts $report "first driver pins without activity: [lrange $missed 0 4]"
}
puts $report "Result: $result"
close $report

puts [format "power %s %s %.3f mW, %.2f %% of driver pins without activity, %s" \
    $::env(POWER_TOP) $::env(POWER_CORNER) [expr {$total * 1e3}] $missed_pct $result]
exit [expr {$result eq "pass" ? 0 : 1}]
