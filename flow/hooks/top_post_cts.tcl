# --------------------------------------------------------------
# top_post_cts.tcl    Clock taps and timing repair of vesoul_eq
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

# Partition clock advance
# Each partition pin should run ahead of the top's registers by the insertion
# delay that the partition's view gives.
proc partition_advance {report} {
    set block [ord::get_db_block]
    set clock [get_clocks eq_clk]
    foreach scene {slow fast} {
        dict set means $scene [lindex [register_latency $clock $scene] 1]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "eq_branch"} {
            continue
        }
        set pin [get_pins [$inst getName]/eq_clk]
        set slow [clock_arrival $pin slow]
        set fast [clock_arrival $pin fast]
        puts $report [format "%-10s clock pin at %.3f ns slow, %.3f ns fast; advance %.3f ns slow, %.3f ns fast" \
            [$inst getName] $slow $fast [expr {[dict get $means slow] - $slow}] \
            [expr {[dict get $means fast] - $fast}]]
    }
}

set report [open $::env(REPORTS_DIR)/4_clock_taps.rpt w]
partition_advance $report
close $report

# Setup, then hold
repair_timing_helper -setup

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing_helper -hold

set count 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        set master [$inst getMaster]
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
utl::info FLW 991 [format "Hold repair added %d cells, %.1f um2" $count $area]

detailed_placement
check_placement
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_cts_judge.rpt w]
foreach scene {slow fast} {
    puts $report [format "%-5s setup WNS %.3f ns  TNS %.3f ns  hold WNS %.3f ns  TNS %.3f ns" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
puts $report [format "hold repair %d cells, %.1f um2" $count $area]
partition_advance $report
close $report

# Where the gates' leaves land after repair, for the record
gate_clock_balance 4_gate_clock_repaired report
