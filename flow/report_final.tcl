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

# Every endpoint's worst path in one line, which scripts/timing_triage.py sorts into path groups:
# slack in ps, the launching and capturing clocks, startpoint and endpoint.
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
set check [expr {$corner eq "slow" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $check -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
set handle [open $::env(REPORTS_DIR)/${::layout_stage}_${kind}_ends.rpt w]
puts $handle "# endpoints: $kind at $corner, mode $::env(SIGNOFF_MODE), [llength $ends] paths"
puts $handle "slack_ps start_clock end_clock startpoint endpoint"
foreach end $ends {
    set clocks {}
    foreach side {startpoint_clock endpoint_clock} {
        set clock [get_property $end $side]
        lappend clocks [expr {$clock eq "" ? "-" : [get_name $clock]}]
    }
    puts $handle [format "%.1f %s %s %s %s" [get_property $end slack] {*}$clocks \
                    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $handle
