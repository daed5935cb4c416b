set_load 10 [all_outputs]
