+test=reset_crossing
