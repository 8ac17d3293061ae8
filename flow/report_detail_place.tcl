# Timing and DEF after repair and legalization
set ::place_stage 3_5_place_dp
source $::env(RAE_ROOT)/flow/report_place.tcl
