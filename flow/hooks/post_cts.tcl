# --------------------------------------------------------------
# post_cts.tcl    Timing repair against the built clock tree
# --------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again once
# it is built and only then repaired.
set ::clock_tree_built 1
read_sdc $::env(CLOSING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
