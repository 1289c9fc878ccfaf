# --------------------------------------------------------------
# placed_timing.tcl    Slow-corner timing of a placed level
# --------------------------------------------------------------

foreach name {TIMING_DB TIMING_SDC TIMING_LIBS TIMING_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "placed_timing.tcl: $name is not set"
        exit 1
    }
}

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report [format "%-12s %s" mode $::env(SDC_MODE)]
puts $report [format "%-12s %.3f ns" wns [worst_slack -max]]
puts $report [format "%-12s %.3f ns" tns [total_negative_slack -max]]
puts $report [format "%-12s %.3f ns" hold_wns [worst_slack -min]]
close $report

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -fields {fanout cap slew} -digits 3 \
    >> $::env(TIMING_REPORT)
exit 0
