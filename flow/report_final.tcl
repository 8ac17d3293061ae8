# Timing of the final layout in one mode at one corner, with the extracted parasitics
# The caller's make sets CORNERS to one corner and SIGNOFF_MODE to the mode. With several corners in
# one session the fast view takes slow values, so each corner has its own session.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The port budgets count from arrivals on the extracted wires, and set_load in the SDC needs the
# parasitics read again after it.
set corner $::env(CORNERS)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(RAE_SDC)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

set ::layout_stage 6_final_$::env(SIGNOFF_MODE)_$corner
set ::layout_checks [expr {$corner eq "slow" ? {max slow} : {min fast}}]
source $::env(RAE_ROOT)/flow/report_layout.tcl
