# Timing and clock tree on global-route parasitics
set ::layout_stage 5_1_grt
source $::env(RAE_ROOT)/flow/report_layout.tcl

# DEF for the clock layer check on the guides
write_def $::env(RESULTS_DIR)/5_1_grt.def
