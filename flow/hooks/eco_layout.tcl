# --------------------------------------------------------------
# eco_layout.tcl    Functional ECO on the routed top
# --------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco_start.odb 6_1_eco_start.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The router follows every later change from here. Fillers give way to
# the new cells, and the rows are filled again at the end.
remove_fillers
global_route -start_incremental

# The cones to lay in, written from the patched netlist
source $::env(ECO_PATCH)

set scan_master [dict create \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

# --------------------------------------------------------------
# Lookups
# --------------------------------------------------------------

proc eco_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 951 "ECO: no instance $name in the layout"
    }
    return $inst
}

proc eco_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"}]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc eco_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# An input port reaches the logic through its port buffer.
proc eco_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 952 "ECO: no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

proc eco_pin_net {name pin} {
    set inst [eco_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 953 "ECO: $name/$pin has no net"
    }
    return [$iterm getNet]
}

# Legalize the given cells with every other placed cell locked
proc eco_legalize {movable} {
    if {![llength $movable]} {
        return
    }
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $movable {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# --------------------------------------------------------------
# Old cones of the changed registers
# --------------------------------------------------------------

set old_cone [dict create]
foreach entry $eco_registers {
    lassign $entry name cell state data
    if {$state ne "changed"} {
        continue
    }
    set queue [list [eco_pin_net $name D]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [eco_driver $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[eco_sequential $inst] || [dict exists $old_cone [$inst getName]]} {
            continue
        }
        dict set old_cone [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
}
utl::info FLW 954 "ECO: old cones hold [dict size $old_cone] gates"

# --------------------------------------------------------------
# New nets, gates and registers
# --------------------------------------------------------------

set touched [dict create]
set new_nets [dict create]
set added_insts {}

proc eco_touch {net} {
    upvar #0 touched touched
    dict set touched [$net getName] $net
}

proc eco_net {reference} {
    upvar #0 new_nets new_nets
    set block [ord::get_db_block]
    set kind [lindex $reference 0]
    switch -- $kind {
        new {
            set name [lindex $reference 1]
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $name]
            }
            set net [dict get $new_nets $name]
        }
        port {
            set net [eco_port_net [lindex $reference 1]]
        }
        pin {
            set net [eco_pin_net [lindex $reference 1] [lindex $reference 2]]
        }
        added {
            set net [eco_pin_net [lindex $reference 1] [lindex $reference 2]]
        }
        default {
            utl::error FLW 955 "ECO: cannot read net $reference"
        }
    }
    eco_touch $net
    return $net
}

# Added registers come first, so that cones can reach their outputs.
foreach entry $eco_registers {
    lassign $entry name cell state data
    if {$state ne "added"} {
        continue
    }
    if {![dict exists $scan_master $cell]} {
        utl::error FLW 956 "ECO: no scan version of $cell"
    }
    # Names are stored with their brackets escaped, as the flow's
    # netlist reader leaves every other register.
    set master [$db findMaster [dict get $scan_master $cell]]
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    set q [odb::dbNet_create $block [string map {[ \\[ ] \\]} [lindex [split $name $] 0]]]
    [$inst findITerm Q] connect $q
    lappend added_insts $inst
}

foreach entry $eco_gates {
    lassign $entry name cell pins
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 957 "ECO: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [eco_net $reference]
    }
    lappend added_insts $inst
}

# Data pins of the changed and added registers
foreach entry $eco_registers {
    lassign $entry name cell state data
    set inst [eco_inst $name]
    set d [$inst findITerm D]
    if {$state eq "changed"} {
        eco_touch [$d getNet]
        $d disconnect
    }
    $d connect [eco_net $data]
}

set fanout_limit 8

# A moved reset takes a tie cell of the cones, or the reset leaf of the
# nearest register that has the new reset, preferring a leaf with room
# under the fanout limit. The old leaf's driver joins the old cones, so
# that it goes if nothing else uses it.
if {[info exists eco_resets]} {
    foreach entry $eco_resets {
        lassign $entry name kind value
        set inst [eco_inst $name]
        set reset [$inst findITerm RESET_B]
        set old_net [$reset getNet]
        set driver [eco_driver $old_net]
        if {$driver ne "" && ![eco_sequential [$driver getInst]]} {
            dict set old_cone [[$driver getInst] getName] [$driver getInst]
        }
        eco_touch $old_net
        $reset disconnect
        if {$kind eq "net"} {
            $reset connect [eco_net $value]
            continue
        }
        lassign [eco_centre $inst] x y
        set candidates {}
        foreach sibling $value {
            lassign [eco_centre [eco_inst $sibling]] sibling_x sibling_y
            set net [eco_pin_net $sibling RESET_B]
            set full [expr {[eco_loads $net] >= $fanout_limit}]
            lappend candidates [list $full [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}] $net $sibling]
        }
        set chosen [lindex [lsort -index 0 -integer [lsort -index 1 -integer $candidates]] 0]
        lassign $chosen full distance net sibling
        $reset connect $net
        eco_touch $net
        utl::info FLW 963 "ECO: $name takes the reset of $sibling, [expr {$distance / $dbu}] um away"
    }
}

# Clock, reset and scan enable of an added register come from a
# register of the same clock and reset, the first on the list whose
# clock leaf still has room under the fanout limit.
set sibling_of [dict create]
foreach entry $eco_siblings {
    lassign $entry name siblings
    set inst [eco_inst $name]
    set chosen ""
    foreach sibling $siblings {
        set clock [eco_pin_net $sibling CLK]
        if {[eco_loads $clock] < $fanout_limit} {
            set chosen $sibling
            break
        }
    }
    if {$chosen eq ""} {
        utl::error FLW 958 "ECO: no clock leaf with room for $name"
    }
    foreach pin {CLK RESET_B SCE} {
        set net [eco_pin_net $chosen $pin]
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
    dict set sibling_of [$inst getName] $chosen
}

# --------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------

# Gates of the old cones that drive nothing now are removed, until none
# is left, and their nets with them.
set removed {}
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $old_cone {
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]] > 0} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ([$iterm getSigType] ni {POWER GROUND})} {
                lappend nets [$iterm getNet]
            }
        }
        lappend removed [list $name [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        dict unset old_cone $name
        foreach net $nets {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            } else {
                eco_touch $net
            }
        }
        set changed 1
    }
}
utl::info FLW 959 "ECO: [llength $removed] gates removed, [llength $added_insts] cells added"

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

# Each new cell starts at the mean of the cells it connects to, placed
# ones fixed, for a few rounds, and is then legalized into the free
# sites with every other cell locked.
set position [dict create]
foreach inst $added_insts {
    set name [$inst getName]
    if {[dict exists $sibling_of $name]} {
        dict set position $name [eco_centre [eco_inst [dict get $sibling_of $name]]]
    }
}
# Without an added flop the cones start at their first register.
if {[dict size $position]} {
    set anchor [dict get $position [lindex [dict keys $position] 0]]
} elseif {[llength $added_insts]} {
    set anchor [eco_centre [eco_inst [lindex $eco_registers 0 0]]]
}
foreach inst $added_insts {
    if {![dict exists $position [$inst getName]]} {
        dict set position [$inst getName] $anchor
    }
}
for {set round 0} {$round < $::env(ECO_PLACE_ROUNDS)} {incr round} {
    foreach inst $added_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || !([$iterm getSigType] ni {POWER GROUND}) || [$net getSigType] in {CLOCK RESET}
                    || [llength [$net getITerms]] > 12} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set key [$neighbour getName]
                if {[dict exists $position $key]} {
                    lassign [dict get $position $key] x y
                } else {
                    lassign [eco_centre $neighbour] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr sum_x [$box xCenter]
                incr sum_y [$box yCenter]
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added_insts {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

eco_legalize $added_insts

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

# An added flop goes into the chain of its sibling, just ahead of it,
# so each chain that takes one grows by one flop.
foreach entry $eco_siblings {
    lassign $entry name siblings
    set inst    [eco_inst $name]
    set sibling [eco_inst [dict get $sibling_of [$inst getName]]]
    set input   [$sibling findITerm SCD]
    set net     [$input getNet]
    $input disconnect
    [$inst findITerm SCD] connect $net
    $input connect [[$inst findITerm Q] getNet]
    eco_touch $net
    eco_touch [[$inst findITerm Q] getNet]
}

# --------------------------------------------------------------
# Repair of the touched nets
# --------------------------------------------------------------

# Every other net and every start cell is held, so that repair can
# only size the new cells and buffer the touched nets.
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set held_insts {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added_insts $inst] < 0 && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}

set added_names {}
foreach inst $added_insts {
    lappend added_names [$inst getName]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup -hold

# Repair can remove a buffer that the cones brought.
set kept {}
foreach name $added_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend kept $inst
    }
}
set added_insts $kept

foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}

# Cells that repair added are legalized like the cones
set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend repaired $inst
    }
}
eco_legalize [concat $added_insts $repaired]

# Nets of cells that repair added count as touched
foreach inst $repaired {
    foreach iterm [$inst getITerms] {
        if {([$iterm getSigType] ni {POWER GROUND}) && [$iterm getNet] ne "NULL"} {
            eco_touch [$iterm getNet]
        }
    }
}

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

# The wires of every touched net are taken up and routed again, and
# all other wires stay.
set rerouted 0
dict for {name net} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 960 "ECO: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Long rerouted nets can break the antenna rule again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 961 "ECO: the design has unrouted nets"
}

# --------------------------------------------------------------
# Fill and outputs
# --------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Scan chain table, traced from each scan input
proc eco_next_flop {net} {
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            # Repair may have put buffers or inverter pairs on the path.
            set cell [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $cell]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $cell]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return ""
            }
        }
    }
    return ""
}

set table_in  [open $::env(ECO_SCAN_TABLE_IN)]
set table_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line [split [string trim [read $table_in]] "\n"] {
    lassign $line chain clock length first last
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set inst [eco_next_flop $net]
    while {$inst ne "" && [llength $flops] <= 4 * $length} {
        lappend flops [$inst getName]
        set inst [eco_next_flop [[$inst findITerm Q] getNet]]
    }
    puts $table_out [format "%-3d %-8s %6d  %s  %s" $chain $clock [llength $flops] [lindex $flops 0] [lindex $flops end]]
    utl::info FLW 962 "ECO: chain $chain on $clock, [llength $flops] flops (was $length)"
}
close $table_in
close $table_out

# Netlist change
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
foreach entry $removed {
    puts $report "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach inst $added_insts {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $repaired {
    puts $report "repair [$inst getName] [[$inst getMaster] getName]"
}
puts $report "rerouted $rerouted"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
