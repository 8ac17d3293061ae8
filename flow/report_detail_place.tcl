# Timing, DEF and netlist after repair and legalization
set ::place_stage 3_5_place_dp
source $::env(RAE_ROOT)/flow/report_place.tcl

# netlist without taps, end caps and fillers, for the equivalence check
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/3_5_place_dp.v
