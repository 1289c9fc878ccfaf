# --------------------------------------------------------------
# utilization.tcl    Starting utilization of a partition's floorplan
# --------------------------------------------------------------

# Standard-cell area, with every plain flop counted as the scan flop it
# becomes, over the core less the SRAM outlines and keep-outs. Reads
# the loaded design, or else UTIL_LEFS (technology LEF first) and
# UTIL_DEF, whose core is taken from UTIL_CORE (x0 y0 x1 y1 in um),
# because a DEF keeps only the rows. With UTIL_NETLIST the cells are
# those of the synthesized netlist, so that a placed design is judged
# without the buffers that the layout added. Fails above UTIL_LIMIT
# percent (default 52).

if {[info exists ::env(UTIL_LIMIT)] && $::env(UTIL_LIMIT) ne ""} {
    set util_limit $::env(UTIL_LIMIT)
} else {
    set util_limit 52.0
}

if {[ord::get_db_block] eq "NULL"} {
    foreach name {UTIL_LEFS UTIL_DEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts stderr "utilization.tcl: $name is not set"
            exit 1
        }
    }
    foreach lef $::env(UTIL_LEFS) {
        read_lef $lef
    }
    read_def $::env(UTIL_DEF)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# Scan versions
set scan_area [dict create]
foreach {plain scan} {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                      sg13g2_dfrbp_1  sg13g2_sdfrbp_2  sg13g2_dfrbp_2  sg13g2_sdfrbp_2} {
    set master [$db findMaster $scan]
    dict set scan_area $plain [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Cell area
set masters {}
foreach inst [$block getInsts] {
    lappend masters [[$inst getMaster] getName]
}
set placed_masters $masters
if {[info exists ::env(UTIL_NETLIST)] && $::env(UTIL_NETLIST) ne ""} {
    set handle [open $::env(UTIL_NETLIST)]
    set masters [regexp -all -inline -line {^\s*sg13g2_\w+(?=\s+\S+\s*\()} [read $handle]]
    close $handle
    set masters [lmap master $masters {string trim $master}]
}

proc cell_area {masters scan_area db dbu} {
    set area 0.0
    foreach name $masters {
        set master [$db findMaster $name]
        if {$master eq "NULL" || [$master isBlock] || [regexp {fill|decap} $name]} {
            continue
        }
        if {[dict exists $scan_area $name]} {
            set area [expr {$area + [dict get $scan_area $name]}]
        } else {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}
set cell_area   [cell_area $masters $scan_area $db $dbu]
set placed_area [cell_area $placed_masters $scan_area $db $dbu]
set cells [llength $masters]

# Core less macros and keep-outs
# The union of macro outlines and placement blockages is taken on a
# grid of their own edges, so overlaps count once.
set core [$block getCoreArea]
if {[info exists ::env(UTIL_CORE)] && $::env(UTIL_CORE) ne ""} {
    lassign $::env(UTIL_CORE) x0 y0 x1 y1
    set core [odb::Rect [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
} elseif {[info exists ::env(UTIL_DEF)]} {
    puts stderr "utilization.tcl: UTIL_CORE is not set"
    exit 1
}
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clipped {}
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set covered 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set ya [lindex $ys $j]
        set yb [lindex $ys $j+1]
        foreach box $clipped {
            lassign $box x0 y0 x1 y1
            if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                set covered [expr {$covered + double($xb - $xa) * ($yb - $ya)}]
                break
            }
        }
    }
}

set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set free_area [expr {$core_area - $covered / ($dbu * $dbu)}]
set util [expr {100.0 * $cell_area / $free_area}]

puts [format "%-28s %12d" cells $cells]
puts [format "%-28s %12.0f um2" cell_area_scan $cell_area]
puts [format "%-28s %12.0f um2" cell_area_placed $placed_area]
puts [format "%-28s %12.0f um2" core_area $core_area]
puts [format "%-28s %12.0f um2" free_area $free_area]
puts [format "%-28s %12.1f %%  (limit %.1f)" starting_utilization $util $util_limit]
puts [format "%-28s %12.1f %%" placed_utilization [expr {100.0 * $placed_area / $free_area}]]

if {$util > $util_limit} {
    puts "FAIL: starting utilization [format %.1f $util] % is above $util_limit %"
    if {[info exists ::env(UTIL_DEF)]} {
        exit 1
    }
    error "starting utilization above $util_limit %"
}
puts "PASS: starting utilization"
if {[info exists ::env(UTIL_DEF)]} {
    exit 0
}
