# --------------------------------------------------------------
# global_place.tcl    Scan stitch and views after global placement
# --------------------------------------------------------------

source $::env(FLOW_DIR)/hooks/scan_stitch.tcl

# Views for the early sign-off and the equivalence check
write_def     $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
