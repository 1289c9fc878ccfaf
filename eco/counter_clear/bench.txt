+test=counter_clear
+test=clear_crossing
