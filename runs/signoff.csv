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
vesoul_eq,bench_symbol_cycles,13825
vesoul_eq,cell_area_um2,769006
vesoul_eq,core_area_um2,1.88831e+07
vesoul_eq,die_area_um2,1.88831e+07
vesoul_eq,excepted_endpoints,11022
vesoul_eq,exceptions,8
vesoul_eq,hold_slack_ns,0.110116
vesoul_eq,max_delays_ns,48.474
vesoul_eq,period_ns,8.474
vesoul_eq,power_mw,134.517
vesoul_eq,setup_slack_ns,0.519486
vesoul_eq,synth_cells,38421
vesoul_eq,timed_endpoints,33448
vesoul_eq,wire_length_um,4.20228e+06
vesoul_eq-counter_clear,bench_symbol_cycles,13825
vesoul_eq-counter_clear,cell_area_um2,770777
vesoul_eq-counter_clear,core_area_um2,1.88831e+07
vesoul_eq-counter_clear,die_area_um2,1.88831e+07
vesoul_eq-counter_clear,excepted_endpoints,11046
vesoul_eq-counter_clear,exceptions,8
vesoul_eq-counter_clear,hold_slack_ns,0.110116
vesoul_eq-counter_clear,max_delays_ns,48.474
vesoul_eq-counter_clear,period_ns,8.474
vesoul_eq-counter_clear,power_mw,134.552
vesoul_eq-counter_clear,setup_slack_ns,0.519485
vesoul_eq-counter_clear,synth_cells,38679
vesoul_eq-counter_clear,timed_endpoints,33496
vesoul_eq-counter_clear,wire_length_um,4.2335e+06
vesoul_eq-reset_crossing,bench_symbol_cycles,13825
vesoul_eq-reset_crossing,cell_area_um2,770817
vesoul_eq-reset_crossing,core_area_um2,1.88831e+07
vesoul_eq-reset_crossing,die_area_um2,1.88831e+07
vesoul_eq-reset_crossing,excepted_endpoints,11038
vesoul_eq-reset_crossing,exceptions,8
vesoul_eq-reset_crossing,hold_slack_ns,0.110116
vesoul_eq-reset_crossing,max_delays_ns,48.474
vesoul_eq-reset_crossing,period_ns,8.474
vesoul_eq-reset_crossing,power_mw,134.553
vesoul_eq-reset_crossing,setup_slack_ns,0.519485
vesoul_eq-reset_crossing,synth_cells,38635
vesoul_eq-reset_crossing,timed_endpoints,33492
vesoul_eq-reset_crossing,wire_length_um,4.2367e+06
