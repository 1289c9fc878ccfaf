# --------------------------------------------------------------
# layout_picture.tcl    PNG picture of a placed DEF
# --------------------------------------------------------------

# Inputs come from the environment: PICTURE_LEFS (technology LEF
# first), PICTURE_DEF and PICTURE_PNG.
foreach name {PICTURE_LEFS PICTURE_DEF PICTURE_PNG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "layout_picture.tcl: $name is not set"
        exit 1
    }
}

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display
# Cells, macros, blockages and pins, with the grid's Metal5 and
# TopMetal1 straps and the Metal2 and Metal3 port pins. Metal1 rails
# and signal routing are left out.
gui::set_display_controls "*" visible false
foreach control {"Layers/*" "Nets/*" "Instances/*" "Shape Types/*" "Blockages/*"
                 "Misc/Scale bar"} {
    catch {gui::set_display_controls $control visible true}
}
foreach layer {Metal1 Metal4 TopMetal2} {
    catch {gui::set_display_controls "Layers/$layer" visible false}
}
catch {gui::set_display_controls "Shape Types/Routing/*" visible false}
catch {gui::set_display_controls "Nets/Signal" visible false}

# The picture needs an explicit area; without one nothing is written.
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $width $::env(PICTURE_PNG)

if {![file exists $::env(PICTURE_PNG)]} {
    puts stderr "layout_picture.tcl: no picture written"
    exit 1
}
exit 0
