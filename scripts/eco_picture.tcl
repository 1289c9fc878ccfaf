# --------------------------------------------------------------
# eco_picture.tcl    PNG picture of an ECO's cells in the layout
# --------------------------------------------------------------

foreach name {PICTURE_LEFS PICTURE_DEF PICTURE_PNG PICTURE_CELLS PICTURE_REACH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "eco_picture.tcl: $name is not set"
        exit 1
    }
}

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Cells of the ECO and the box around them
set cells {}
foreach inst [$block getInsts] {
    foreach pattern $::env(PICTURE_CELLS) {
        if {[string match $pattern [$inst getName]]} {
            lappend cells $inst
            break
        }
    }
}
if {![llength $cells]} {
    puts stderr "eco_picture.tcl: no cell matches $::env(PICTURE_CELLS)"
    exit 1
}
# The picture shows the main group, the cells within PICTURE_REACH um
# of the median cell, because a few cones sit beside distant fan-in.
set xs {}
set ys {}
foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set middle_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set middle_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set reach [expr {$::env(PICTURE_REACH) * [$block getDbUnitsPerMicron]}]
set group {}
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $middle_x) <= $reach && abs($y - $middle_y) <= $reach} {
        lappend group $inst
    }
}
puts "eco_picture: [llength $group] of [llength $cells] cells within $::env(PICTURE_REACH) um of the median"

set box [[lindex $group 0] getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
foreach inst $group {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
               [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]]
puts "eco_picture: area $area um"

# Display
# The cells of the layout, with the ECO's cells and their signal nets
# highlighted and every other wire hidden
gui::set_display_controls "*" visible false
foreach control {"Layers/*" "Nets/*" "Instances/*" "Shape Types/*" "Misc/Scale bar"} {
    catch {gui::set_display_controls $control visible true}
}
foreach layer {TopMetal1 TopMetal2} {
    catch {gui::set_display_controls "Layers/$layer" visible false}
}
catch {gui::set_display_controls "Instances/Physical/*" visible false}
catch {gui::set_display_controls "Nets/Power" visible false}
catch {gui::set_display_controls "Nets/Ground" visible false}
foreach control {"Nets/Signal" "Nets/Clock" "Nets/Reset" "Nets/Tie" "Nets/Scan" "Nets/Analog"} {
    catch {gui::set_display_controls $control visible false}
}
foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            gui::highlight_net [$net getName] 1
        }
    }
}

save_image -area $area -width 1200 $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    puts stderr "eco_picture.tcl: no picture written"
    exit 1
}
exit 0
