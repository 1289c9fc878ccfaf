# --------------------------------------------------------------
# sram_hold.tcl    Hold at the SRAM inputs of one level
# --------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

# Driver of the net on a pin, or empty
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return ""
    }
    lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0
}

# Input held by a tie cell
proc tied {pin} {
    set driver [driver_of $pin]
    if {$driver eq "" || [get_property $driver is_hierarchical]} {
        return 0
    }
    expr {[get_property [get_property $driver liberty_port] function] in {0 1}}
}

# Hold buffers in a row in front of a pin
proc hold_chain {pin} {
    set count 0
    set driver [driver_of $pin]
    while {$driver ne ""} {
        set cell [get_cells -of_objects $driver]
        if {![regexp {^hold[0-9]+$} [get_full_name $cell]]} {
            break
        }
        incr count
        set driver [driver_of [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
    }
    return $count
}

require_env sram_hold.tcl {HOLD_REPORT}
load_level sram_hold.tcl

set report [open $::env(HOLD_REPORT) w]
set failures {}

# --------------------------------------------------------------
# SRAM inputs
# --------------------------------------------------------------

set srams {}
foreach cell [get_cells *] {
    if {[get_property $cell is_memory]} {
        lappend srams $cell
    }
}
if {![llength $srams]} {
    error "no SRAM in the layout"
}

# Inputs by group. The clock pins are left out, and a pin that has no
# hold check must be tied.
set groups {A_DIN A_ADDR other}
set timed  [dict create]
set tied   [dict create]
set loose  {}
foreach group $groups {
    dict set timed $group {}
    dict set tied  $group 0
}
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[llength [get_property $pin clocks]] || [get_property [get_property $pin liberty_port] is_clock]} {
            continue
        }
        set name [get_property $pin name]
        set group other
        foreach prefix {A_DIN A_ADDR} {
            if {[string first "$prefix\[" $name] == 0} {
                set group $prefix
            }
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < 1e20} {
            dict lappend timed $group $pin
        } elseif {[tied $pin]} {
            dict incr tied $group
        } else {
            lappend loose [get_full_name $pin]
        }
    }
}
if {[llength $loose]} {
    lappend failures "[llength $loose] SRAM inputs without a hold check, first [lindex $loose 0]"
}

set worst [dict create]
foreach group $groups {
    set pins [dict get $timed $group]
    if {![llength $pins]} {
        lappend failures "no timed $group pin"
        continue
    }
    set path [worst_path to $pins min]
    if {$path eq ""} {
        error "no hold path to the $group pins"
    }
    dict set worst $group $path
    if {[lindex $path 0] < 0} {
        lappend failures [format "%s hold slack %.3f ns at %s" $group [lindex $path 0] [lindex $path 2]]
    }
}

# --------------------------------------------------------------
# Clock advance
# --------------------------------------------------------------

set advance {}
set clock_pins {}
foreach sram $srams {
    set pin ""
    foreach candidate [get_pins -of_objects $sram -filter "direction == input"] {
        if {[llength [get_property $candidate clocks]]} {
            set pin $candidate
        }
    }
    if {$pin eq ""} {
        error "[get_full_name $sram] has no clocked pin"
    }
    lappend clock_pins $pin
}
set clock [lindex [get_property [lindex $clock_pins 0] clocks] 0]
set leaves [lmap pin [register_leaves $clock] {clock_arrival $pin}]
if {![llength $leaves]} {
    error "no register of [get_full_name $clock]"
}
set leaf_mean [mean $leaves]
foreach pin $clock_pins {
    lappend advance [list [get_full_name $pin] [clock_arrival $pin] \
                         [expr {$leaf_mean - [clock_arrival $pin]}]]
}

# --------------------------------------------------------------
# Hold buffers
# --------------------------------------------------------------

# Repair names its hold buffers holdN. Fill, antenna cells and
# macros are left out of the cell area.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || [string match sg13g2_fill_* [$master getName]]
            || [string match sg13g2_decap_* [$master getName]]
            || [$master getName] eq "sg13g2_antennanp"} {
        continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $size}]
    }
}

# Hold buffers in a row in front of each timed SRAM input
set chains {}
foreach group $groups {
    foreach pin [dict get $timed $group] {
        lappend chains [hold_chain $pin]
    }
}

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

puts $report [format "%-24s %s" mode $::env(SDC_MODE)]
puts $report [format "%-24s %s" corner $::env(LEVEL_CORNER)]
puts $report [format "%-24s %d" SRAMs [llength $srams]]

puts $report "\nWorst hold slack by input group, ns"
puts $report [format "%-8s %6s %5s %8s %8s %8s  %s" group timed tied arrival required slack \
                  "startpoint -> endpoint"]
foreach group $groups {
    set count [llength [dict get $timed $group]]
    if {[dict exists $worst $group]} {
        lassign [dict get $worst $group] slack from to arrival required
        puts $report [format "%-8s %6d %5d %8.3f %8.3f %8.3f  %s -> %s" $group $count \
                          [dict get $tied $group] $arrival $required $slack $from $to]
    } else {
        puts $report [format "%-8s %6d %5d %8s" $group $count [dict get $tied $group] -]
    }
}

puts $report "\nSRAM clock pins, late rising arrival and advance, ns"
puts $report [format "%-36s %8s %8s" pin arrival advance]
foreach row $advance {
    puts $report [format "%-36s %8.3f %8.3f" {*}$row]
}
puts $report [format "%-36s %8.3f" "register mean ([llength $leaves])" $leaf_mean]

set advances [lmap row $advance {lindex $row 2}]
puts $report [format "\n%-24s %.3f to %.3f ns" "advance" \
                  [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
puts $report [format "%-24s %d cells, %.0f um2 of %d cells, %.0f um2 (%.2f %%)" "hold buffers" \
                  $hold_cells $hold_area $cells $area [expr {100.0 * $hold_area / $area}]]
puts $report [format "%-24s %d on %d of %d timed SRAM inputs" "in front of SRAMs" \
                  [tcl::mathop::+ {*}$chains] [llength [lsearch -all -not $chains 0]] [llength $chains]]

puts $report "\nResult: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
foreach failure $failures {
    puts $report "  $failure"
}
close $report

set paths [file rootname $::env(HOLD_REPORT)]_paths.txt
file delete $paths
foreach group $groups {
    if {[llength [dict get $timed $group]]} {
        report_checks -to [dict get $timed $group] -path_delay min -fields {slew cap} -digits 3 >> $paths
    }
}

foreach failure $failures {
    puts stderr "sram_hold.tcl: $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
