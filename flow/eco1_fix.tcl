# Fix rounds of the functional ECO: its routed database repaired on extracted wires
#
# Inputs (environment):
#   ECO1_FIX_ODB_IN   the ECO stage's routed database, with ECO1_SDC its constraints
#   ECO1_FIX_NEW      the ECO stage's report, whose 'added' lines name the cells that may change
#   ECO1_FIX_ODB_OUT  database for the final stage, with ECO1_FIX_DEF_OUT as DEF
#   ECO1_FIX_REPORT   cells added, removed, resized and moved, nets rerouted, repairs, markers
#   ECO1_FIX_DRC_OUT  the router's marker report after the round
#   ECO1_FIX_HOLD_MARGIN  hold slack in ps that hold repair aims at
#   ECO1_FIX_ROUNDS   the most rounds
#
# The ECO stage repairs on the placement estimate, which read up to 45 ps of setup and 17% of slew
# better than extraction on the new entries' long nets, and its clock sizing aims by the same estimate.
# Each round extracts the routed wires, sizes the new clock drivers and repairs slew, setup and hold on
# them, with the released cells locked and dont_touch as in the ECO stage; only new cells and repair
# buffers change, and only their nets are routed again. Rounds repeat, up to ECO1_FIX_ROUNDS, until the
# extracted wires show no slew or load miss and no setup or hold miss: repair buffers of one round, on
# nets the estimate saw alone, came out at 82 ps once routed.

proc fix_fail {message} {
    puts "eco1_fix: ERROR: $message"
    exit 1
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_FIX_ODB_IN)
read_sdc $::env(ECO1_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(RAE_ROOT)/flow/clock_nets.tcl

# the ECO's new cells; everything else is the released layout's
set is_new [dict create]
set file [open $::env(ECO1_FIX_NEW)]
foreach line [split [read $file] \n] {
    if {[regexp {^added (\S+)$} $line _ name]} { dict set is_new $name 1 }
}
close $file
if {![dict size $is_new]} { fix_fail "no added cells in $::env(ECO1_FIX_NEW)" }

proc cell_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# extracted wires at each corner, and the misses on them that call for another round
set spef [file rootname $::env(ECO1_FIX_ODB_OUT)]_in.spef
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner [split $::env(CORNERS)] {
        read_spef -corner $corner $spef
    }
}
proc misses {spef label} {
    set violators $spef.violators
    report_check_types -max_slew -max_capacitance -violators > $violators
    set file [open $violators]
    set limits [regexp -all -line {\(VIOLATED\)} [read $file]]
    close $file
    file delete $violators
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco1_fix: %s: %d slew and load misses, setup %.1f ps, hold %.1f ps" $label $limits $setup $hold]
    return [list $limits $setup $hold]
}
proc slowest_load {net} {
    set slowest 0.0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
    return $slowest
}

set started [cell_state $block]
set released_names {}
set is_released [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $is_new [$inst getName]]} {
        lappend released_names [$inst getName]
        dict set is_released [$inst getName] 1
    }
}

# Hold repair sizes cells as well as buffering, and it may take released cells despite dont_touch:
# their sizes are put back and hold repair runs again on what that undoes.
proc restore_released {block before is_released} {
    global db
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $is_released $name] || ![dict exists $before $name]} continue
        set master [lindex [dict get $before $name] 0]
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$db findMaster $master]
            incr restored
        }
    }
    return $restored
}

# new clock drivers whose loads see more than 43 ps on extracted wires are made one size stronger
set clock_slew_aim 43.0
set size_steps [dict create \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L \
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L]
set confined {-skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves -skip_last_gasp -skip_placing_again}
set totals [dict create clock 0 design 0 setup 0 hold 0 restored 0 rerouted 0]
set rounds 0
set markers 0
set routed 1
extract_wires $spef
lassign [misses $spef "before"] limits setup hold
while {($limits || $setup < 0 || $hold < 0) && $rounds < $::env(ECO1_FIX_ROUNDS)} {
    incr rounds
    remove_fillers
    set before [cell_state $block]
    global_route -start_incremental
    set_dont_touch $released_names
    # locked through repair too, since hold repair otherwise makes room for its buffers by moving them
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $is_released [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }

    set stronger 0
    foreach inst [$block getInsts] {
        if {![dict exists $is_new [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![dict exists $size_steps $master]} continue
        set net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[slowest_load $net] > $clock_slew_aim} {
            $inst swapMaster [$db findMaster [dict get $size_steps $master]]
            incr stronger
        }
    }
    set count_0 [llength [$block getInsts]]
    repair_design
    set count_1 [llength [$block getInsts]]
    # sizes only: on extracted wires, buffers that setup repair added came out far worse once
    # legalised and routed (-447.8 ps after a round that began at -88.3 ps)
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$confined -skip_buffering
    set count_2 [llength [$block getInsts]]
    set restored 0
    for {set pass 1} {$pass <= 2} {incr pass} {
        repair_timing -hold -hold_margin $::env(ECO1_FIX_HOLD_MARGIN) -skip_cell_moves -skip_placing_again
        set put_back [restore_released $block $before $is_released]
        incr restored $put_back
        if {!$put_back} break
    }
    set count_3 [llength [$block getInsts]]
    dict incr totals clock $stronger
    dict incr totals design [expr {$count_1 - $count_0}]
    dict incr totals setup [expr {$count_2 - $count_1}]
    dict incr totals hold [expr {$count_3 - $count_2}]
    dict incr totals restored $restored

    # legalisation with the released cells still locked
    detailed_placement
    foreach inst $kept { $inst setPlacementStatus PLACED }
    unset_dont_touch $released_names
    filler_placement $::env(FILL_CELLS)
    check_placement

    # routing: the nets of every cell that this round added, resized or moved lose their wires
    set now [cell_state $block]
    set changed {}
    dict for {name was} $before {
        if {[dict exists $now $name] && [dict get $now $name] ne $was} { lappend changed $name }
    }
    dict for {name state} $now {
        if {![dict exists $before $name]} { lappend changed $name }
    }
    set reroute [dict create]
    foreach name $changed {
        if {[dict exists $is_released $name]} { fix_fail "released cell $name changed in round $rounds" }
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set reroute [$net getName] 1 }
        }
    }
    foreach name [dict keys $reroute] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO1_FIX_DRC_OUT) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    set routed [design_is_routed]
    set markers 0
    if {[file exists $::env(ECO1_FIX_DRC_OUT)]} {
        set file [open $::env(ECO1_FIX_DRC_OUT)]
        set markers [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    dict incr totals rerouted [dict size $reroute]
    puts "eco1_fix: round $rounds: $stronger clock drivers stronger, buffers: design [expr {$count_1 - $count_0}],\
 setup [expr {$count_2 - $count_1}], hold [expr {$count_3 - $count_2}]; $restored released sizes put back;\
 [dict size $reroute] nets rerouted, $markers markers"
    if {!$routed || $markers} break
    extract_wires $spef
    lassign [misses $spef "after round $rounds"] limits setup hold
}
file delete $spef

# what changed over the rounds
set after [cell_state $block]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name was} $started {
    if {![dict exists $after $name]} { lappend removed $name; continue }
    set now [dict get $after $name]
    if {[lindex $now 0] ne [lindex $was 0]} { lappend resized $name }
    if {[lrange $now 1 end] ne [lrange $was 1 end]} { lappend moved $name }
}
dict for {name now} $after {
    if {![dict exists $started $name]} { lappend added $name }
}
set released_changed [lmap name [concat $removed $resized $moved] { if {![dict exists $is_released $name]} continue; set name }]

set report [open $::env(ECO1_FIX_REPORT) w]
puts $report "eco1_fix: cells added [llength $added], removed [llength $removed], resized [llength $resized],\
 moved [llength $moved]; nets rerouted [dict get $totals rerouted]; markers $markers;\
 [expr {$routed ? "every net routed" : "nets left unrouted"}]; $rounds rounds"
puts $report [format "eco1_fix: clock drivers stronger %d; repair buffers: design %d, setup %d, hold %d;\
 released cells put back to their sizes after hold repair %d; left: %d slew and load misses,\
 setup %.1f ps, hold %.1f ps" [dict get $totals clock] [dict get $totals design] [dict get $totals setup]\
 [dict get $totals hold] [dict get $totals restored] $limits $setup $hold]
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name $names { puts $report "$label $name" }
}
close $report

if {[llength $released_changed]} { fix_fail "[llength $released_changed] released cells changed" }
if {!$routed} { fix_fail "nets are left unrouted after the fix rounds" }
if {$markers} { fix_fail "$markers router markers after the fix rounds" }
write_db $::env(ECO1_FIX_ODB_OUT)
write_def $::env(ECO1_FIX_DEF_OUT)
