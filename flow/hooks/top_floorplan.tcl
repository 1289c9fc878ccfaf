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
