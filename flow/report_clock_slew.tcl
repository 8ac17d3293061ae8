# Slowest clock transitions of the final layout at the slow corner, with their nets, drivers and loads
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner slow
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(RAE_SDC)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
source $::env(RAE_ROOT)/flow/clock_nets.tcl

set block [ord::get_db_block]
set rows {}
dict for {name kind} [clock_network] {
    set net [$block findNet $name]
    set driver [net_driver $net]
    set loads [llength [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
        set slew [get_property [get_pins $pin] slew_max]
        lappend rows [list $slew $pin [[[$term getInst] getMaster] getName] $name $kind \
                        [expr {$driver eq "" ? "port" : "[$driver getName] ([[$driver getMaster] getName])"}] $loads]
    }
}

set handle [open $::env(CLOCK_SLEW_REPORT) w]
puts $handle "# clock transitions at $corner, mode $::env(SIGNOFF_MODE), slowest first"
puts $handle "slew_ps pin cell net kind driver loads"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 19] {
    puts $handle [format "%.1f %s %s %s %s %s %d" {*}$row]
}
close $handle
