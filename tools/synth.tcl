# Synthesis of rae for gatesyn: gatesyn tools/synth.tcl OUT_DIR LANES FILE_LIST

lassign $argv out_dir lanes file_list
if {$file_list eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR LANES FILE_LIST"
}
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# libraries, slow corner, macros last
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt $::env(SYNTH_VT) {
    foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz} {
        lappend libs $lib_dir/asap7sc7p5t_[subst $group]
    }
}
lappend libs $lib_dir/fakeregfile_128x64.lib
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$libs

# sources
set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend files $line
    }
}
close $handle
read_rtl -top rae -define RAE_LANES=$lanes -parameter LANES=$lanes {*}$files

# design rules
# The read tracker and message table are register files by design, not SRAMs.
set_memory_limit 8192
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_L
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# constraints of the main mode
# The SDC reads signoff's helper and the long-life settings, so both folders are opened first.
set ::env(SIGNOFF_MODE) func_aged
set long_life build/longlife/func_aged.sdc
read_sdc -read_dir [file dirname [file normalize $long_life]] $long_life
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/timing.rpt
report_wns
report_tns
write_netlist $out_dir/rae.v
write_netlist -flat $out_dir/rae_flat.v
