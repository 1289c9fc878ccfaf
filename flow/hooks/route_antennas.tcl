# --------------------------------------------------------------
# route_antennas.tcl    Antenna repair and report at global route
# --------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Figures to judge the global route by
estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/5_grt_judge.rpt w]
foreach scene {slow fast} {
    puts $report [format "%-5s setup WNS %.3f ns  TNS %.3f ns  hold WNS %.3f ns" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene]]
}
close $report
