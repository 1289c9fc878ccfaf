# --------------------------------------------------------------
# top_route_prep.tcl    Antenna cells and layer capacity of vesoul_eq
# --------------------------------------------------------------

source $::env(FLOW_DIR)/hooks/route_adjust.tcl

# Antenna cells at the partitions
# The partition's abstract carries no antenna areas, so a top wire into
# one of its inputs is judged against no gate, and a wire from one of
# its outputs against no driver. A diode goes beside every partition
# input and beside every top gate that a partition drives.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set halo   [expr {round(($::env(PARTITION_HALO) + 2.0) * $dbu)}]
set diode_width [$master getWidth]

proc add_diode {block master name net x y} {
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set inputs 0
set loads  0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "eq_branch"} {
        continue
    }
    set outline [$partition getBBox]
    set centre_x [$outline xCenter]
    foreach term [$partition getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set pin_name [[$term getMTerm] getName]
        if {$pin_name eq "eq_clk"} {
            continue
        }
        lassign [$term getAvgXY] ok pin_x pin_y
        if {!$ok} {
            continue
        }

        # Partition input: outside the halo, level with the pin
        if {[$term isInputSignal]} {
            if {$pin_x > $centre_x} {
                set x [expr {$pin_x + $halo}]
            } else {
                set x [expr {$pin_x - $halo - $diode_width}]
            }
            add_diode $block $master partition_diode_$inputs $net $x $pin_y
            incr inputs
            continue
        }

        # Partition output: beside each top gate on the net
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$inst isBlock] || ![$load isInputSignal]} {
                continue
            }
            set box [$inst getBBox]
            add_diode $block $master load_diode_$loads $net [$box xMax] [$box yMin]
            incr loads
        }
    }
}
global_connect
utl::info FLW 992 "$inputs antenna cells at partition inputs, $loads beside the gates they drive"

detailed_placement
check_placement

# Supply pins
# The grid's pin shapes reach 0.22 um past the die and the notch edge,
# where no strap is drawn, so each is cut back to its strap.
proc strap_span {net box} {
    set covered {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne [$box getTechLayer]
                    || [$wire xMin] > [$box xMin] || [$wire xMax] < [$box xMax]
                    || [$wire yMax] < [$box yMin] || [$wire yMin] > [$box yMax]} {
                continue
            }
            lappend covered [$wire yMin] [$wire yMax]
        }
    }
    if {![llength $covered]} {
        return [list [$box yMin] [$box yMax]]
    }
    list [expr {max([$box yMin], [tcl::mathfunc::min {*}$covered])}] \
         [expr {min([$box yMax], [tcl::mathfunc::max {*}$covered])}]
}

set cut 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set shapes {}
            set changed 0
            foreach box [$bpin getBoxes] {
                lassign [strap_span $net $box] y0 y1
                if {$y0 != [$box yMin] || $y1 != [$box yMax]} {
                    incr changed
                }
                lappend shapes [list [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1]
            }
            if {!$changed} {
                continue
            }
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                odb::dbBox_create $bpin {*}$shape
            }
            $bpin setPlacementStatus FIRM
            incr cut $changed
        }
    }
}
utl::info FLW 994 "$cut supply pin shapes cut back to their straps"
