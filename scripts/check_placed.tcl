# --------------------------------------------------------------
# check_placed.tcl    Placed layout against constraints, macros, supplies
# --------------------------------------------------------------

# Run in openroad, one session for each mode. The environment gives
# CHECK_LEF, CHECK_LIB, CHECK_DEF, CHECK_SDC, SDC_MODE and CHECK_REPORT.
foreach name {CHECK_LEF CHECK_LIB CHECK_DEF CHECK_SDC SDC_MODE CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_placed.tcl: $name is not set"
        exit 2
    }
}

set failures 0
set lines {}

proc result {name count detail} {
    upvar #0 failures failures lines lines
    set verdict [expr {$count == 0 ? "PASS" : "FAIL"}]
    if {$count} {
        incr failures
    }
    lappend lines [format "%-4s  %-12s %-24s %s" $verdict $::env(SDC_MODE) $name $detail]
}

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------

foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIB) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------

# Every name or pattern that the SDC queries must find something. The
# queries are wrapped while the file is read, and each pattern that
# finds nothing is listed. A query under -quiet may come back empty.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::check_placed_$query
    proc $query {args} [string map [list QUERY $query] {
        set flags {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-of_objects -filter -hsc}} {
                lappend flags $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend flags $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $flags && "-of_objects" ni $flags} {
            foreach pattern $patterns {
                if {![llength [::check_placed_QUERY -quiet {*}$flags $pattern]]} {
                    lappend ::empty_queries "QUERY $pattern"
                }
            }
        }
        return [::check_placed_QUERY {*}$args]
    }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::check_placed_$query $query
}
result unmatched [llength $empty_queries] [join [lrange $empty_queries 0 4] "; "]

# Unconstrained endpoints
# check_setup returns 1 when it finds nothing.
set timing_file [file rootname $::env(CHECK_REPORT)].setup.txt
set clean [check_setup -verbose -unconstrained_endpoints -no_clock \
               -no_input_delay -no_output_delay -loops > $timing_file]
set handle [open $timing_file]
set timing_lines [split [string trim [read $handle]] \n]
close $handle
result unconstrained [expr {!$clean}] [lindex $timing_lines 0]

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

# Each macro is placed, lies inside the die, overlaps no other macro,
# stands in an orientation that its LEF allows, and sits on the
# manufacturing grid. The die is the bound, since rows under macros
# may be cut and the core then ends at the logic.
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid <= 0} {
    set grid 1
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set bad_macros {}
foreach inst $macros {
    set name   [$inst getName]
    set master [$inst getMaster]
    set box    [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        lappend bad_macros "$name is not placed"
        continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad_macros "$name leaves the die"
    }
    set orient [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryX]} {
        lappend allowed MX
    }
    if {[$master getSymmetryY]} {
        lappend allowed MY
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
        lappend allowed R180
    }
    if {[$master getSymmetryR90]} {
        lappend allowed R90 R270 MXR90 MYR90
    }
    if {$orient ni $allowed} {
        lappend bad_macros "$name stands in $orient"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend bad_macros "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
            [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            lappend bad_macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
result macros [llength $bad_macros] \
    "[llength $macros] macros[expr {[llength $bad_macros] ? ": [join [lrange $bad_macros 0 4] {; }]" : ""}]"

# --------------------------------------------------------------
# Supplies
# --------------------------------------------------------------

# Every supply pin of every instance is on a supply net of its kind,
# every supply net has wiring, and every macro supply pin lies under a
# shape of its net's grid.
set supply_nets {}
set bad_supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets $net
        if {![llength [$net getSWires]]} {
            lappend bad_supplies "[$net getName] has no wiring"
        }
    }
}
foreach kind {POWER GROUND} {
    if {![llength [lsearch -all -inline [lmap net $supply_nets {$net getSigType}] $kind]]} {
        lappend bad_supplies "no $kind net"
    }
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend bad_supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}

foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        set shapes {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set missed 0
        foreach geometry [$iterm getGeometries] {
            set box [lindex $geometry 1]
            set reached 0
            foreach shape $shapes {
                lassign $shape x0 y0 x1 y1
                if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                incr missed
            }
        }
        if {$missed} {
            lappend bad_supplies "[$inst getName]/[[$iterm getMTerm] getName] has $missed pin shapes that no grid shape reaches"
        }
    }
}
result supplies [llength $bad_supplies] \
    "[llength $supply_nets] supply nets[expr {[llength $bad_supplies] ? ": [join [lrange $bad_supplies 0 4] {; }]" : ""}]"

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

set handle [open $::env(CHECK_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
