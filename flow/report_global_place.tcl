# Timing and DEF after global placement
set ::place_stage 3_3_place_gp
source $::env(RAE_ROOT)/flow/report_place.tcl
