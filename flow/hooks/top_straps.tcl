# --------------------------------------------------------------
# top_straps.tcl    TopMetal1 straps across the partitions
# --------------------------------------------------------------

# The grid generator stops each strap at a partition, because it takes
# the partition's own pins for obstructions. The straps are drawn on
# across every partition here, over its pins of the same net, and ends
# that reach past the die are cut back to it.
source $::env(FLOW_DIR)/hooks/top_geometry.tcl
set layer [[ord::get_db_tech] findLayer TopMetal1]

# Straps of the global pitch, not the grid's repair straps in channels
set vdd_x [expr {fmod($part_width / 2.0, $pitch / 2.0)}]
if {$vdd_x < $::env(PDN_TM1_WIDTH)} {
    set vdd_x [expr {$vdd_x + $pitch / 2.0}]
}
proc on_pitch {box vdd_x pitch dbu} {
    set centre [expr {[$box xCenter] / double($dbu)}]
    set phase  [expr {fmod($centre - $vdd_x + $pitch, $pitch / 2.0)}]
    return [expr {$phase < 0.01 || $phase > $pitch / 2.0 - 0.01}]
}

set columns [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] >= [$box getDY]} {
                continue
            }
            if {[on_pitch $box $vdd_x $pitch $dbu]} {
                dict set columns [$box xMin] [list $swire [$box xMax]]
            }
            if {[$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
                set x0 [$box xMin]
                set x1 [$box xMax]
                set y0 [expr {max([$box yMin], [$die yMin])}]
                set y1 [expr {min([$box yMax], [$die yMax])}]
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
            }
        }
    }
}

# Each piece reaches half the gap beyond its partition, which closes the
# channel between stacked partitions, where no rows are left.
set reach [expr {round($part_gap / 2.0 * $dbu)}]
set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eq_branch"} {
        continue
    }
    set outline [$inst getBBox]
    dict for {x0 entry} $columns {
        lassign $entry swire x1
        if {$x0 >= [$outline xMin] && $x1 <= [$outline xMax]} {
            odb::dbSBox_create $swire $layer $x0 [expr {max([$outline yMin] - $reach, [$die yMin])}] \
                $x1 [expr {min([$outline yMax] + $reach, [$die yMax])}] STRIPE
            incr added
        }
    }
}
utl::info FLW 972 "$added TopMetal1 strap pieces drawn across the partitions"

# Supply pins
# Rails that end on the die edge come out as Metal1 pin shapes. The
# block's supply pins are its TopMetal1 straps alone, so each pin is
# made again from its TopMetal1 shapes.
set removed 0
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    incr removed
                }
            }
            if {[llength $kept] == [llength [$bpin getBoxes]]} {
                continue
            }
            odb::dbBPin_destroy $bpin
            if {[llength $kept]} {
                set bpin [odb::dbBPin_create $bterm]
                foreach box $kept {
                    odb::dbBox_create $bpin $layer {*}$box
                }
                $bpin setPlacementStatus FIRM
            }
        }
    }
}
utl::info FLW 973 "$removed supply pin shapes off TopMetal1 removed"

source $::env(FLOW_DIR)/hooks/grid_check.tcl
