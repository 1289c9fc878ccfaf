run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synthesis-m2,eq_branch,synthesis,-1.026,-85.530,-,-,-,941920
synthesis-m3,eq_branch,synthesis,-1.054,-132.290,-,-,-,1019054
synthesis-m4,eq_branch,synthesis,-0.994,-145.389,-,-,-,1096980
synthesis-m3,vesoul_eq,synthesis,-2.271,-606.553,-,-,-,5493430
floorplan-m3-first,eq_branch,floorplan,-,-,-,-,-,1033997
place-m3,eq_branch,place,0.725,0.000,-0.642,0,-,1086542
place-m3,vesoul_eq,place,0.282,0.000,-0.193,0,-,7673760
place-m2,eq_branch,place,0.601,0.000,-0.607,0,-,1001371
place-m2,vesoul_eq,place,0.324,0.000,-0.160,39,-,6988097
synthesis-m2,eq_branch,synthesis,-1.040,-81.354,-,-,-,941401
synthesis-m2,vesoul_eq,synthesis,-2.739,-556.759,-,-,-,5138795
place-m2-routed-views,vesoul_eq,place,0.440,0.000,-,3,-,6991622
cts-m2,vesoul_eq,cts,-0.139,-0.254,0.100,-,-,7032046
grt-m2-corner-spread,vesoul_eq,grt,0.157,0.000,0.100,39,-,-
route-m2-first,vesoul_eq,route,0.124,0.000,0.100,16,34,7064480
final-m2,vesoul_eq,final,0.445,0.000,0.069,16,0,7064491
cts-m2,eq_branch,cts,0.556,0.000,0.100,-,-,1012792
grt-m2,eq_branch,grt,0.356,0.000,0.100,0,-,1014327
final-m2,eq_branch,final,0.319,0.000,0.094,0,0,1014327
signoff-m2,eq_branch,signoff,0.686,0.000,0.130,0,0,1014327
route-notch-halo,vesoul_eq,final,-0.903,-104.821,0.029,-,0,-
route-tree-cells,vesoul_eq,final,0.350,0.000,0.071,-,0,-
final-m2-rebuild,eq_branch,final,0.319,0.000,0.094,0,0,1014327
final-m2-rebuild,vesoul_eq,final,0.307,0.000,0.046,74,0,7044173
signoff-m2-rebuild,eq_branch,signoff,0.686,0.000,0.130,0,0,1014327
final-m2-gates-open,eq_branch,final,0.555,0.000,0.082,0,0,1014517
final-m2-gates-open,vesoul_eq,final,0.232,0.000,0.027,65,0,7052367
signoff-m2-gates-open,eq_branch,signoff,0.668,0.000,0.117,0,0,1014517
final-m2-scan-in-buffers,vesoul_eq,final,0.271,0.000,0.054,43,0,7046064
signoff-m2-final,vesoul_eq,signoff,0.333,0.000,0.103,43,0,7046064
signoff-clean-028bbd5,eq_branch,signoff,0.668,0.000,0.117,0,0,1014517
signoff-clean-028bbd5,vesoul_eq,signoff,0.333,0.000,0.103,43,0,7046064
release-fa0d5c8,eq_branch,signoff,0.668,0.000,0.117,0,0,1014517
release-fa0d5c8,vesoul_eq,signoff,0.519,0.000,0.110,44,0,7060045
after-release-5f110a8,vesoul_eq,signoff,0.519,0.000,0.110,44,0,7060045
after-release-5f110a8,eq_branch,signoff,0.668,0.000,0.117,0,0,1014517
release-1.1-b853479,eq_branch,signoff,0.668,0.000,0.117,0,0,1014517
release-1.1-b853479,vesoul_eq,signoff,0.519,0.000,0.110,44,0,7060045
release-1.1-b853479,vesoul_eq-counter_clear,eco signoff,0.519,0.000,0.110,-,0,7061816
release-1.2-4405c56,eq_branch,signoff,0.668,0.000,0.117,0,0,1014517
release-1.2-4405c56,vesoul_eq,signoff,0.519,0.000,0.110,44,0,7060045
release-1.2-4405c56,vesoul_eq-counter_clear,eco signoff,0.519,0.000,0.110,-,0,7061816
release-1.2-4405c56,vesoul_eq-reset_crossing,eco signoff,0.519,0.000,0.110,-,0,7061856
release-2.0-26cf28f,eq_branch,signoff,0.209,0.000,0.018,1,0,1024103
release-2.0-26cf28f,vesoul_eq,signoff,0.379,0.000,0.105,40,0,7091940
release-2.0-2ca394d,eq_branch,signoff,0.255,0.000,0.091,1,0,1027209
release-2.0-2ca394d,vesoul_eq,signoff,0.345,0.000,0.111,40,0,7068185
top-tree-160um-outage,vesoul_eq,final,-0.307,-39.039,0.083,-,0,-
top-tree-builder-distance,vesoul_eq,final,0.478,0.000,0.067,-,0,-
top-tree-sram-tap-share,vesoul_eq,final,0.566,0.000,0.084,-,0,-
top-tree-sram-buffer-at-tap,vesoul_eq,final,0.343,0.000,0.061,35,0,-
release-2.1-8c8b6e0,eq_branch,signoff,0.255,0.000,0.091,1,0,1027209
release-2.1-8c8b6e0,vesoul_eq,signoff,0.592,0.000,0.101,35,0,7043961
release-2.2-398c87a,eq_branch,signoff,0.695,0.000,0.115,10,0,1022176
release-2.2-398c87a,vesoul_eq,signoff,0.509,0.000,0.076,57,0,7069192
