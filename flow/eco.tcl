# ECO on the routed database: cell edits, if any, and the nets that they or a finding touch, rerouted
#
# Inputs (environment):
#   ECO_ODB_IN     routed database (5_route.odb), with ECO_SDC its constraints
#   ECO_ODB_OUT    database for the final stage (6_1_fill.odb)
#   ECO_DEF_IN     the routed DEF, copied when there is nothing to do
#   ECO_DEF_OUT    the database for the final stage as DEF, for the checks
#   ECO_REPORT     what the stage did: cells added, removed, resized and moved, nets rerouted, markers
#   ECO_DRC_IN     the router's marker report of the routed database; every signal net in a marker is
#                  rerouted
#   ECO_TARGETS    optional file of findings, one a line: NET LAYER X0 Y0 X1 Y1 (um). The net is
#                  rerouted with LAYER kept out of the box while it is, so that the router takes another
#                  way there (a clock trunk's jog off its layers, say)
#   ECO_EDITS      optional Tcl file of cell edits (insert_buffer, replace_cell, ...); it may set the
#                  list ::eco_nets of further nets to reroute
#   ECO_DRC_OUT    the router's marker report after the ECO
#
# Unchanged cells stay where they are: every placed cell is locked while the edits are legalised, so
# that only new and resized cells move. Fillers are taken out before the edits and put back after.
# Only the nets of changed cells, of markers and of findings lose their wires; the router then routes
# those and leaves the rest. With nothing to do, the database is copied unchanged.

proc eco_fail {message} {
    puts "eco: ERROR: $message"
    exit 1
}

proc eco_lines {path} {
    if {$path eq ""} { return {} }
    if {![file exists $path]} { eco_fail "$path is missing" }
    set file [open $path]
    set lines [lmap line [split [read $file] \n] { if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue; set line }]
    close $file
    return $lines
}

# Signal nets named in the router's markers, and the marker count
proc eco_marker_nets {path} {
    if {![file exists $path]} { eco_fail "the router's marker report $path is missing" }
    set file [open $path]
    set text [read $file]
    close $file
    set count [regexp -all -line {^violation type:} $text]
    set nets {}
    foreach {_ names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach word $names {
            if {[regexp {^net:(.+)$} $word _ name] && $name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
        }
    }
    return [list $count $nets]
}

# A keep-out for each signal net of a marker on a metal layer: that layer, in the marker's box grown
# by 0.2 um on each side. A plain reroute of rae_eco1's two tied SRAM inputs put their M5 stubs back
# where they broke the end-of-line rule; with M5 kept out there they reach the pins on M4.
proc eco_marker_keepouts {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set keepouts {}
    foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $block \
                  _ x0 y0 x1 y1 layer]} {
            eco_fail "unreadable marker in $path: [string trim $block]"
        }
        if {![regexp {^M\d+$} $layer] || ![regexp -line {^\s*srcs:(.*)$} $block _ names]} continue
        foreach word $names {
            if {![regexp {^net:(.+)$} $word _ name] || $name in {VDD VSS}} continue
            lappend keepouts [list $name $layer [expr {$x0 - 0.2}] [expr {$y0 - 0.2}] [expr {$x1 + 0.2}] [expr {$y1 + 0.2}]]
        }
    }
    return $keepouts
}

set targets [eco_lines [expr {[info exists ::env(ECO_TARGETS)] ? $::env(ECO_TARGETS) : ""}]]
set edits [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : ""}]
lassign [eco_marker_nets $::env(ECO_DRC_IN)] markers_before marker_nets
set report [open $::env(ECO_REPORT) w]

if {![llength $targets] && ![llength $marker_nets] && $edits eq ""} {
    if {$markers_before} { eco_fail "$markers_before markers name no signal net to reroute" }
    file copy -force $::env(ECO_ODB_IN) $::env(ECO_ODB_OUT)
    file copy -force $::env(ECO_DEF_IN) $::env(ECO_DEF_OUT)
    puts $report "eco: nothing to change: no edits, no findings, no markers; database copied unchanged"
    puts $report "eco: cells added 0, removed 0, resized 0, moved 0; nets rerouted 0; markers 0 before, 0 after"
    close $report
    exit 0
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB_IN)
read_sdc $::env(ECO_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc eco_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set before [eco_cells $block]

# cell edits, with every placed cell locked while they are legalised
set ::eco_nets {}
if {$edits ne ""} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    source $edits
    detailed_placement
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
    }
    filler_placement $::env(FILL_CELLS)
    check_placement
}

# what changed
set after [eco_cells $block]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name was} $before {
    if {![dict exists $after $name]} { lappend removed $name; continue }
    set now [dict get $after $name]
    if {[lindex $now 0] ne [lindex $was 0]} { lappend resized $name }
    if {[lrange $now 1 end] ne [lrange $was 1 end]} { lappend moved $name }
}
dict for {name now} $after {
    if {![dict exists $before $name]} { lappend added $name }
}

# nets to reroute: those of new, resized and moved cells, of markers, of findings and of the edits
set reroute {}
proc eco_add_net {name} {
    upvar reroute reroute
    if {$name ni $reroute} { lappend reroute $name }
}
foreach name [concat $added $resized $moved] {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { eco_add_net [$net getName] }
    }
}
foreach name [concat $marker_nets $::eco_nets] { eco_add_net $name }
set marker_keepouts [eco_marker_keepouts $::env(ECO_DRC_IN)]
set keepouts {}
foreach line [concat $targets $marker_keepouts] {
    if {[llength $line] != 6} { eco_fail "unreadable finding: $line" }
    lassign $line name layer x0 y0 x1 y1
    eco_add_net $name
    set level [$tech findLayer $layer]
    if {$level eq "NULL"} { eco_fail "no layer $layer for $name" }
    lappend keepouts [odb::dbObstruction_create $block $level \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# the global router's layer ranges and reserves as at the global route stage
source $::env(RAE_ROOT)/flow/global_route_layers.tcl
global_route -start_incremental
foreach name $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} { eco_fail "no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

detailed_route -output_drc $::env(ECO_DRC_OUT) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

lassign [eco_marker_nets $::env(ECO_DRC_OUT)] markers_after _
set routed [design_is_routed]

puts $report "eco: cells added [llength $added], removed [llength $removed], resized [llength $resized],\
 moved [llength $moved]; nets rerouted [llength $reroute]; markers $markers_before before,\
 $markers_after after; [expr {$routed ? "every net routed" : "nets left unrouted"}]"
foreach {label names} [list added $added removed $removed resized $resized moved $moved rerouted $reroute] {
    foreach name $names { puts $report "$label $name" }
}
foreach line [concat $targets $marker_keepouts] { puts $report "kept out while rerouting: $line" }
close $report

if {!$routed} { eco_fail "nets are left unrouted after the ECO" }
write_db $::env(ECO_ODB_OUT)
write_def $::env(ECO_DEF_OUT)
