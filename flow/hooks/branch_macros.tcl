# --------------------------------------------------------------
# branch_macros.tcl    SRAM placement and keep-outs of eq_branch
# --------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set keepout $::env(SRAM_KEEPOUT)
set gap     $::env(SRAM_GAP)

# Channel and slope memories take the west end, receive buffers the
# east end next to the port registers. The north pair faces south and
# the south pair faces north, so every pin edge opens onto the band.
set columns {u_chan west u_slope west u_rx0 east u_rx1 east}
set rows    {u_chan north u_rx0 north u_slope south u_rx1 south}

set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set memory [lindex [split [$inst getName] ./] 0]
    if {![dict exists $columns $memory]} {
        utl::error FLW 911 "Unexpected macro [$inst getName]"
    }
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    if {[dict get $columns $memory] eq "west"} {
        set x $core_x0
    } else {
        set x [expr {$core_x0 + $width + $gap}]
    }
    if {[dict get $rows $memory] eq "north"} {
        set y [expr {$core_y1 - $height}]
        set orient R0
    } else {
        set y $core_y0
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict set placed $memory [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

if {[dict size $placed] != 4} {
    utl::error FLW 912 "Expected 4 SRAMs, found [dict size $placed]"
}

# Keep-outs
# Each SRAM row is closed to cells across the full core width and for
# $keepout um beyond its pin edge, which leaves the routers a channel
# for the 350 pins of each macro.
set north_y0 [expr {min([lindex [dict get $placed u_chan] 1], \
                        [lindex [dict get $placed u_rx0] 1]) - $keepout}]
set south_y1 [expr {max([lindex [dict get $placed u_slope] 3], \
                        [lindex [dict get $placed u_rx1] 3]) + $keepout}]
foreach area [list [list $core_x0 $north_y0 $core_x1 $core_y1] \
                   [list $core_x0 $core_y0 $core_x1 $south_y1]] {
    lassign $area x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Rows end at the keep-outs, so that no rail, filler or grid repair
# reaches into the SRAM rows.
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$y1 > $north_y0 || $y0 < $south_y1} {
        odb::dbRow_destroy $row
        incr removed
    }
}

utl::info FLW 914 "$removed rows removed under the SRAM rows and keep-outs"
utl::info FLW 913 [format "Logic band y = %.2f to %.2f um" $south_y1 $north_y0]

source $::env(FLOW_DIR)/hooks/sram_registers.tcl
