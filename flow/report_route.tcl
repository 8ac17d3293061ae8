# DEF of the routed design for the clock layer check
write_def $::env(RESULTS_DIR)/5_2_route.def
