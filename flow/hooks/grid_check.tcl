# --------------------------------------------------------------
# grid_check.tcl    Supply nets each in one piece
# --------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
}
