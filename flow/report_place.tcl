# Setup at the slow corner after a placement step, and its DEF; the caller sets place_stage

set report_file $::env(REPORTS_DIR)/${::place_stage}_timing.rpt
set paths_file $::env(REPORTS_DIR)/${::place_stage}_paths.tsv
set path_count 40

# every failing endpoint at the slow corner, one path each
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0 -sort_by_slack]
set tns 0.0
foreach end $ends {
    set tns [expr {$tns + [get_property $end slack]}]
}
set worst [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]

# depth of a path: cells on the data path, and those that are not buffers or inverters
proc path_depth {end} {
    set levels 0
    set logic 0
    foreach point [lrange [get_property $end points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        incr levels
        if {![regexp {^(BUF|INV|HB)} [get_property [get_property $pin instance] ref_name]]} {
            incr logic
        }
    }
    return [list $levels $logic]
}

proc path_row {end} {
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    join [list [format %.1f [get_property $end slack]] {*}[path_depth $end] \
           [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
           [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
           [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] \t
}

# the worst paths, and the worst path into each unit
set header [join {slack_ps levels logic start end start_clock end_clock} \t]
set ranked [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
set rows [list $header]
foreach end [lrange $ranked 0 [expr {$path_count - 1}]] {
    lappend rows [path_row $end]
}
set handle [open $paths_file w]
puts $handle [join $rows \n]
close $handle

set units {}
set rows [list "unit\t$header"]
foreach end $ranked {
    set name [get_full_name [get_property $end endpoint]]
    set parts [split $name /]
    set unit [expr {[llength $parts] > 2 ? [lindex $parts 0] : "(top)"}]
    if {[dict exists $units $unit]} continue
    dict set units $unit 1
    lappend rows "$unit\t[path_row $end]"
}
set handle [open $::env(REPORTS_DIR)/${::place_stage}_units.tsv w]
puts $handle [join $rows \n]
close $handle

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "-"}]
set summary [list "mode $mode, corner slow, after $::place_stage" \
               [format "wns %.1f ps" [expr {min(0.0, $wns)}]] \
               [format "tns %.1f ps" $tns] \
               [format "worst %.1f ps" $wns] \
               "failing endpoints [llength $ends]"]
set handle [open $report_file w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout} -digits 1 \
  > $::env(REPORTS_DIR)/${::place_stage}_checks.rpt
check_setup -verbose > $::env(REPORTS_DIR)/${::place_stage}_check_setup.rpt

write_def $::env(RESULTS_DIR)/$::place_stage.def
