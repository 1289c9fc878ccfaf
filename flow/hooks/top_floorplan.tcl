# --------------------------------------------------------------
# top_floorplan.tcl    L-shaped outline of vesoul_eq
# --------------------------------------------------------------

source $::env(FLOW_DIR)/hooks/top_geometry.tcl

set x0 [expr {round($notch_x * $dbu)}]
set y0 [expr {round($notch_y * $dbu)}]
set x1 [$die xMax]
set y1 [$die yMax]

# Rows end at the notch
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box xMax] <= $x0} {
        continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set origin  [$row getOrigin]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set sites   [expr {($x0 - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
            $orient HORIZONTAL $sites $spacing
    }
}

# Notch blockages
# Nothing of the top may be placed or routed over the notch, on any
# layer.
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
}
# Halo along the notch's inner edges
# The router found no access point on several cells in the row right
# under the notch, while the same cells a few sites aside routed. No
# cell is placed within the halo of either inner edge.
set halo [expr {round($::env(NOTCH_HALO) * $dbu)}]
odb::dbBlockage_create $block [expr {$x0 - $halo}] [expr {$y0 - $halo}] $x1 $y0
odb::dbBlockage_create $block [expr {$x0 - $halo}] $y0 $x0 $y1

utl::info FLW 951 [format "Notch x > %.2f, y > %.2f um; box %.2f x %.2f um" \
    $notch_x $notch_y $die_width $die_height]

source $::env(FLOW_DIR)/hooks/scan_swap.tcl

# Input registers
# The first register of every branch stream sits along the bottom edge
# at its pins, so that the 4.2 ns input budget is spent on the pin and
# the pipeline then carries the stream to its branch. The region is set
# after the scan swap, which makes the flops anew.
set depth  [expr {round($::env(INPUT_REGION_DEPTH) * $dbu)}]
set region [odb::dbRegion_create $block input_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(100.0 * $dbu)}] 0 \
    [expr {round(($mirror_x - 100.0) * $dbu)}] $depth
set group [odb::dbGroup_create $region input_registers]
set members 0
foreach inst [$block getInsts] {
    if {[regexp $::env(INPUT_REGISTERS) [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
utl::info FLW 956 "$members input registers kept within [expr {$depth / $dbu}] um of the bottom edge"

# Partition port registers
# The top's register next to each partition port stays within 200 um
# of its pin, so that every bus reaches the solver through equal
# stages. The pin edge is cut into squares of the reach (100 um), and
# each flop wired straight to a data pin is kept in the square in
# front of that pin. Clock, reset and test pins are left out.
# The partitions are placed only in the next step, so their planned
# spots are used and pin heights are read from the unplaced instance.
set reach [expr {round($::env(PORT_REGISTER_REACH) * $dbu)}]
dict for {name spot} $partitions {
    lassign $spot x y orient
    set inst [$block findInst $name]
    set base [expr {round($y * $dbu)}]
    if {$orient eq "R0"} {
        set x0 [expr {round(($x + $part_width) * $dbu)}]
    } else {
        set x0 [expr {round($x * $dbu) - $reach}]
    }

    set squares [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [regexp {^(eq_clk|eq_rst_n|scan_)} [[$iterm getMTerm] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set square [expr {$pin_y / $reach}]
        foreach other [$net getITerms] {
            set flop [$other getInst]
            if {[string match sg13g2_sdfrbp* [[$flop getMaster] getName]]
                    && [$flop getGroup] eq "NULL"} {
                dict lappend squares $square $flop
            }
        }
    }

    set members 0
    dict for {square flops} $squares {
        set y0 [expr {$base + $square * $reach}]
        set region [odb::dbRegion_create $block ports_${name}_$square]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $x0 $y0 [expr {$x0 + $reach}] [expr {$y0 + $reach}]
        set group [odb::dbGroup_create $region ports_${name}_$square]
        foreach flop $flops {
            $group addInst $flop
            incr members
        }
    }
    utl::info FLW 957 "$members port registers of $name in [dict size $squares] squares at its pins"
}
