# Setup at the slow corner, hold at the fast one, the clock tree and the cell count after a layout
# stage; the caller sets layout_stage and the parasitics
source $::env(RAE_ROOT)/flow/clock_nets.tcl
set block [ord::get_db_block]
set stage $::layout_stage
set lines [list "stage $stage, mode $::env(SIGNOFF_MODE)"]

# worst slack and total of failing ends, one path an end
if {![info exists ::layout_checks]} {
    set ::layout_checks {max slow min fast}
}
foreach {check corner} $::layout_checks {
    set ends [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
    }
    # one path for each path group (clk, hclk, gated clock, path delay and the rest): the worst of them
    set worst [lmap end [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 \
                           -endpoint_path_count 1] { get_property $end slack }]
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    if {![llength $worst]} {
        lappend lines "$name $corner: worst none, no path found"
        continue
    }
    set wns [tcl::mathfunc::min {*}$worst]
    lappend lines [format "%s %s: worst %.1f ps, tns %.1f ps, %d failing ends, %d path groups" $name $corner $wns \
                     $total [llength $ends] [llength $worst]]
}

# clock arrivals at register, latch and macro clock pins, then at registers and latches alone, and
# slew over the clock network
foreach clock [all_clocks] {
    set names [clock_sink_pins [get_name $clock]]
    set registers [lmap name $names {
        if {[[[$block findInst [file dirname $name]] getMaster] isBlock]} continue
        set name
    }]
    foreach group {sinks registers} pin_names [list $names $registers] {
        set arrivals [lmap pin [get_pins $pin_names] { get_property $pin arrival_max_rise }]
        set arrivals [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set label [expr {$group eq "sinks" ? [get_name $clock] : "[get_name $clock] registers"}]
        lappend lines [format "clock %s: %d %s, late arrival min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
                         $label [llength $arrivals] $group [lindex $arrivals 0] $mean [lindex $arrivals end] \
                         [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
}
set network [clock_network]
set slowest 0.0
set slow_pins 0
set slow_list {}
set trunks 0
set ruled 0
set clock_cells 0
dict for {name kind} $network {
    set net [$block findNet $name]
    if {$kind eq "trunk"} {
        incr trunks
        if {[$net getNonDefaultRule] ne "NULL"} { incr ruled }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { incr clock_cells; continue }
        set slew [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] slew_max]
        set slowest [expr {max($slowest, $slew)}]
        if {$slew > 45.0} {
            incr slow_pins
            lappend slow_list [format "clock slew %.1f ps at %s/%s on %s" $slew [[$term getInst] getName] \
                                 [[$term getMTerm] getName] $name]
        }
    }
}
lappend lines [format "clock network: %d nets, %d trunks (%d with a rule), %d driving cells" \
                 [dict size $network] $trunks $ruled $clock_cells]
lappend lines [format "clock slew: worst %.1f ps, %d pins over 45 ps" $slowest $slow_pins]
lappend lines {*}[lrange $slow_list 0 9]

# SRAM clocks against the registers
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins "[$inst getName]/rclk"]
    lappend lines [format "sram %s: clock arrival %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
}

# cells by origin, and utilization of the core by cells, taps and macros
set counts [dict create]
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set origin [expr {[regexp {^(hold|rebuffer|split|clkbuf|clkload|clone|sram_clock_buffer|wire|max_cap|max_length|place|input|output)} \
                          [$inst getName] -> kind] ? $kind : "netlist"}]
    dict incr counts $origin
}
set total 0
dict for {origin count} $counts { incr total $count }
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
lappend lines "cells: $total, [join [lmap {origin count} $counts {string cat $origin " " $count}] {, }]"
lappend lines [format "utilization: %.1f%% of the core (cells, taps and macros)" $utilization]

set handle [open $::env(REPORTS_DIR)/${stage}_layout.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

set handle [open $::env(REPORTS_DIR)/${stage}_skew.rpt w]
close $handle
foreach {check corner} $::layout_checks {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    report_clock_skew -$kind -corner $corner -digits 1 >> $::env(REPORTS_DIR)/${stage}_skew.rpt
    report_clock_latency -corner $corner -digits 1 >> $::env(REPORTS_DIR)/${stage}_skew.rpt
    report_checks -path_delay $check -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $::env(REPORTS_DIR)/${stage}_$kind.rpt
}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/${stage}_electrical.rpt
