run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synthesis-m2,eq_branch,synthesis,-1.026,-85.530,-,-,-,941920
synthesis-m3,eq_branch,synthesis,-1.054,-132.290,-,-,-,1019054
synthesis-m4,eq_branch,synthesis,-0.994,-145.389,-,-,-,1096980
synthesis-m3,vesoul_eq,synthesis,-2.271,-606.553,-,-,-,5493430
