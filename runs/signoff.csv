name,figure,value
eq_branch,bench_symbol_cycles,13825
eq_branch,cell_area_um2,421766
eq_branch,core_area_um2,756852
eq_branch,die_area_um2,1.45785e+06
eq_branch,excepted_endpoints,0
eq_branch,exceptions,2
eq_branch,hold_slack_ns,0.114853
eq_branch,period_ns,8.474
eq_branch,power_mw,16.6108
eq_branch,setup_slack_ns,0.694657
eq_branch,synth_cells,23898
eq_branch,timed_endpoints,17860
eq_branch,wire_length_um,1.36165e+06
vesoul_eq,bench_symbol_cycles,13825
vesoul_eq,cell_area_um2,778153
vesoul_eq,core_area_um2,1.88831e+07
vesoul_eq,die_area_um2,1.88831e+07
vesoul_eq,excepted_endpoints,11170
vesoul_eq,exceptions,8
vesoul_eq,hold_slack_ns,0.076216
vesoul_eq,max_delays_ns,48.474
vesoul_eq,period_ns,8.474
vesoul_eq,power_mw,81.4022
vesoul_eq,setup_slack_ns,0.508641
vesoul_eq,synth_cells,39681
vesoul_eq,timed_endpoints,33888
vesoul_eq,wire_length_um,4.18796e+06
