# --------------------------------------------------------------
# post_cts.tcl    Timing repair against the built clock tree
# --------------------------------------------------------------

# Each clock gate's leaves are brought onto the registers' mean as soon
# as the tree stands, and once more with the SRAMs' taps loaded.
source $::env(FLOW_DIR)/hooks/gate_clock.tcl
set_propagated_clock [all_clocks]
gate_clock_balance 4_gate_clock_tree

# Port budgets follow the tree, so the constraints are read again once
# it is built and only then repaired.
set ::clock_tree_built 1
read_sdc $::env(CLOSING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/hooks/sram_clock_attach.tcl
gate_clock_balance 4_gate_clock_taps
source $::env(FLOW_DIR)/hooks/scan_out_buffers.tcl

# SRAM input hold before repair
set srams  [get_cells $::sram_clock_pins]
set inputs [get_pins -of_objects $srams -filter "direction == input"]
set report [open $::env(REPORTS_DIR)/4_sram_hold.rpt w]
foreach scene {slow fast} {
    set failing 0
    with_output_to_variable text [list report_checks -path_delay min -to $inputs -scene $scene \
        -slack_max 0 -group_path_count 10000 -format end]
    incr failing [regexp -all {VIOLATED} $text]
    with_output_to_variable worst [list report_checks -path_delay min -to $inputs -scene $scene \
        -group_path_count 1 -format end]
    puts $report [format "%-5s SRAM inputs failing hold: %d" $scene $failing]
    puts $report $worst
}
close $report

# Setup, then hold
repair_timing_helper -setup

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
repair_timing_helper -hold
set count 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        set master [$inst getMaster]
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
utl::info FLW 987 [format "Hold repair added %d cells, %.1f um2" $count $area]

source $::env(FLOW_DIR)/hooks/port_diodes.tcl
detailed_placement
check_placement

# Where the gates' leaves land after repair, for the record
gate_clock_balance 4_gate_clock_repaired report
