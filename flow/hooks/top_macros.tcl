# --------------------------------------------------------------
# top_macros.tcl    Partition and SRAM placement of vesoul_eq
# --------------------------------------------------------------

source $::env(FLOW_DIR)/hooks/top_geometry.tcl

proc keepout {block dbu x0 y0 x1 y1} {
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Partitions
# They are never rotated, because their TopMetal1 supply pins must stay
# upright under the top's straps.
set halo $::env(PARTITION_HALO)
dict for {name spot} $partitions {
    lassign $spot x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 952 "Partition $name not found"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    keepout $block $dbu [expr {max(0, $x - $halo)}] [expr {max(0, $y - $halo)}] \
        [expr {min($die_width, $x + $part_width + $halo)}] \
        [expr {min($die_height, $y + $part_height + $halo)}]
}

# Solver SRAMs
# Factor memories sit west, vector memories east next to the corridor.
# The north pair faces south and the south pair north, onto the band.
set band_y0 [expr {$notch_y - $band / 2.0}]
set band_y1 [expr {$notch_y + $band / 2.0}]
set pin_keepout $::env(SRAM_KEEPOUT)
set side_keepout $::env(SRAM_HALO)

set vec  [[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set fact [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set vec_width   [expr {[$vec getWidth] / double($dbu)}]
set fact_width  [expr {[$fact getWidth] / double($dbu)}]
set sram_height [expr {[$fact getHeight] / double($dbu)}]
set vec_x  [expr {$sram_east - $vec_width}]
set fact_x [expr {$vec_x - $::env(SRAM_GAP) - $fact_width}]

set memories [dict create \
    u_fact_even [list $fact_x $band_y1 R0] \
    u_vec_even  [list $vec_x  $band_y1 R0] \
    u_fact_odd  [list $fact_x [expr {$band_y0 - $sram_height}] MX] \
    u_vec_odd   [list $vec_x  [expr {$band_y0 - $sram_height}] MX]]

set found 0
foreach inst [$block getInsts] {
    if {![$inst isBlock] || [[$inst getMaster] getName] eq "eq_branch"} {
        continue
    }
    set memory [lindex [split [$inst getName] .] 0]
    if {![dict exists $memories $memory]} {
        utl::error FLW 953 "Unexpected macro [$inst getName]"
    }
    lassign [dict get $memories $memory] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr found

    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$orient eq "R0"} {
        keepout $block $dbu [expr {$x - $side_keepout}] [expr {$y - $pin_keepout}] \
            [expr {$x + $width + $side_keepout}] [expr {$y + $sram_height + $side_keepout}]
    } else {
        keepout $block $dbu [expr {$x - $side_keepout}] [expr {$y - $side_keepout}] \
            [expr {$x + $width + $side_keepout}] [expr {$y + $sram_height + $pin_keepout}]
    }
}
if {$found != 4} {
    utl::error FLW 954 "Expected 4 solver SRAMs, found $found"
}

utl::info FLW 955 [format "Solver band y = %.2f to %.2f um, SRAMs x = %.2f to %.2f um" \
    $band_y0 $band_y1 $fact_x $sram_east]

source $::env(FLOW_DIR)/hooks/sram_registers.tcl
