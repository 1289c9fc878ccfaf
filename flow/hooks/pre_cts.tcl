# --------------------------------------------------------------
# pre_cts.tcl    Clock pins and gates ahead of the tree builder
# --------------------------------------------------------------

# The SRAM clock pins leave the net, to be hung on an early tap once
# the tree stands, and the clock gates are listed with their places
# (gate_clock.tcl).
source $::env(FLOW_DIR)/hooks/sram_clock_detach.tcl
source $::env(FLOW_DIR)/hooks/gate_clock.tcl
gate_clock_place_report
