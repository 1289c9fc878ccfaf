# --------------------------------------------------------------
# final_summary.tcl    Slack, clock and cell figures of the layout
# --------------------------------------------------------------

source $::env(FLOW_DIR)/hooks/clock_arrival.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set clock  [lindex [all_clocks] 0]
set report [open $::env(REPORTS_DIR)/6_summary.rpt w]

# Slack by corner
foreach scene {slow fast} {
    puts $report [format "%-5s setup WNS %7.3f ns  TNS %8.3f ns  hold WNS %7.3f ns  TNS %8.3f ns" \
        $scene [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# Register clock latency and SRAM advance
foreach scene {slow fast} {
    lassign [register_latency $clock $scene] least mean largest
    puts $report [format "%-5s register latency %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $scene $least $largest $mean [expr {$largest - $least}]]
    dict set means $scene $mean
}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set pin [get_pins [$inst getName]/A_CLK]
        puts $report [format "%-16s SRAM clock advance %.3f ns slow, %.3f ns fast" [$inst getName] \
            [expr {[dict get $means slow] - [clock_arrival $pin slow]}] \
            [expr {[dict get $means fast] - [clock_arrival $pin fast]}]]
    }
}

# Cells
# Fill and antenna cells are left out of the logic, hold buffers are
# those that repair named so.
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || [string match sg13g2_fill_* [$master getName]]
            || [$master getName] eq "sg13g2_antennanp"} {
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
puts $report [format "cells %d, %.0f um2; hold buffers %d, %.0f um2 (%.2f %% of cell area)" \
    $cells $area $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
close $report
