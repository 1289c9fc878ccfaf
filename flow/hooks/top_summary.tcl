# --------------------------------------------------------------
# top_summary.tcl    Slack, clock and cell figures of vesoul_eq
# --------------------------------------------------------------

source $::env(FLOW_DIR)/hooks/clock_arrival.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set clock  [get_clocks eq_clk]
set report [open $::env(REPORTS_DIR)/6_summary.rpt w]

# Slack by corner
foreach scene {slow fast} {
    puts $report [format "%-5s setup WNS %7.3f ns  TNS %8.3f ns  hold WNS %7.3f ns  TNS %8.3f ns" \
        $scene [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# Register latency, SRAM and partition advance
foreach scene {slow fast} {
    lassign [register_latency $clock $scene] least mean largest
    puts $report [format "%-5s register latency %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $scene $least $largest $mean [expr {$largest - $least}]]
    dict set means $scene $mean
}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "eq_branch"} {
        set pin [get_pins $name/eq_clk]
        set kind "partition"
    } else {
        set pin [get_pins $name/A_CLK]
        set kind "SRAM"
    }
    puts $report [format "%-16s %-9s clock advance %.3f ns slow, %.3f ns fast" $name $kind \
        [expr {[dict get $means slow] - [clock_arrival $pin slow]}] \
        [expr {[dict get $means fast] - [clock_arrival $pin fast]}]]
}

# Cells
# Fill and antenna cells are left out of the logic, hold buffers are
# those that repair named so.
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set diodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_antennanp"} {
        incr diodes
        continue
    }
    if {[$inst isBlock] || [string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $size}]
    }
}
puts $report [format "cells %d, %.0f um2; hold buffers %d, %.0f um2 (%.2f %% of cell area); antenna cells %d" \
    $cells $area $hold_cells $hold_area [expr {100.0 * $hold_area / $area}] $diodes]
close $report
