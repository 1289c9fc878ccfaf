name,figure,value
eq_branch,bench_symbol_cycles,13825
eq_branch,cell_area_um2,414108
eq_branch,core_area_um2,756852
eq_branch,die_area_um2,1.45785e+06
eq_branch,excepted_endpoints,0
eq_branch,exceptions,2
eq_branch,hold_slack_ns,0.117171
eq_branch,period_ns,8.474
eq_branch,power_mw,25.4992
eq_branch,setup_slack_ns,0.667777
eq_branch,synth_cells,23730
eq_branch,timed_endpoints,17818
eq_branch,wire_length_um,1.31337e+06
