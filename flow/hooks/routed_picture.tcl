# --------------------------------------------------------------
# routed_picture.tcl    PNG picture of a routed DEF
# --------------------------------------------------------------

foreach name {PICTURE_LEFS PICTURE_DEF PICTURE_PNG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "routed_picture.tcl: $name is not set"
        exit 1
    }
}

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display
# Signal routing on Metal2 to Metal5 with the macro outlines. Fill
# cells, Metal1 rails and TopMetal1 straps are left out, since they
# cover the wires.
gui::set_display_controls "*" visible false
foreach control {"Layers/*" "Nets/*" "Instances/*" "Shape Types/*" "Misc/Scale bar"} {
    catch {gui::set_display_controls $control visible true}
}
foreach layer {Metal1 TopMetal1 TopMetal2} {
    catch {gui::set_display_controls "Layers/$layer" visible false}
}
catch {gui::set_display_controls "Instances/Physical/*" visible false}
catch {gui::set_display_controls "Nets/Power" visible false}
catch {gui::set_display_controls "Nets/Ground" visible false}

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1200 $::env(PICTURE_PNG)

if {![file exists $::env(PICTURE_PNG)]} {
    puts stderr "routed_picture.tcl: no picture written"
    exit 1
}
exit 0
