# --------------------------------------------------------------
# views_lef.tcl    Raw LEF abstract and outline of the routed top
# --------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

require_env views_lef.tcl {VIEW_LAYOUT VIEW_OUT VIEW_SHAPES}
require_files views_lef.tcl [list $::env(VIEW_LAYOUT)]

set_thread_count 4
read_db $::env(VIEW_LAYOUT)

# Every layer in use is blocked over the whole box. views_lef.py cuts
# the blockage to the L and puts in the supply pins.
file mkdir [file dirname $::env(VIEW_OUT)]
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)

# Outline and supply shapes, in database units
set block [ord::get_db_block]
set die   [$block getDieArea]
set out   [open $::env(VIEW_SHAPES) w]
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# The notch is the blockage that reaches the box's upper right corner.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        puts $out "notch [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# Supply straps of the top, as wired and as pins
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            puts $out "supply [$net getName] TopMetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire"
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "supply [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

# Supply straps of the partitions
# They carry the top's straps on over each partition, so the chip sees
# one strap over the whole arm. The SRAMs' supply pins lie on Metal4
# under the straps and are left out. Partitions stand in R0 or MY only.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "eq_branch"} {
        continue
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        error "views_lef.tcl: [$inst getName] is placed $orient"
    }
    set place [$inst getBBox]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$inst findITerm [$mterm getName]]
        set net [[$net getNet] getName]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$orient eq "R0"} {
                    set x0 [expr {[$place xMin] + [$box xMin]}]
                    set x1 [expr {[$place xMin] + [$box xMax]}]
                } else {
                    set x0 [expr {[$place xMax] - [$box xMax]}]
                    set x1 [expr {[$place xMax] - [$box xMin]}]
                }
                set y0 [expr {[$place yMin] + [$box yMin]}]
                set y1 [expr {[$place yMin] + [$box yMax]}]
                puts $out "supply $net $layer $x0 $y0 $x1 $y1 [$inst getName]"
            }
        }
    }
}
close $out
exit 0
