# Functional ECO of the released layout: 32 active-window entries at two lanes
#
# Inputs (environment):
#   ECO1_ODB_IN     the released block's routed database, with ECO1_SDC its constraints
#   ECO1_EDITS      the edits that scripts/eco_edits.py wrote from the two syntheses
#   ECO1_ODB_OUT    database for the final stage, with ECO1_DEF_OUT as DEF
#   ECO1_REPORT     cells added, removed, resized and moved, nets rerouted, flops restitched, repairs,
#                   markers
#   ECO1_DRC_OUT    the router's marker report after the ECO
#   ECO1_SCAN_LOG   the stitch record for the scan shift run
#   ECO1_RESIZE     cells of the released layout that repair may resize (names; none by default)
#   ECO1_DENSITY    target density of the placer for the new cells
#
# The released cells keep their places and sizes: they are locked and marked dont_touch while the new
# cells are placed and repaired, so that only new cells and buffers move or change.

proc eco_fail {message} {
    puts "eco1: ERROR: $message"
    exit 1
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_ODB_IN)
read_sdc $::env(ECO1_SDC)
source $::env(ECO1_EDITS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(ECO1_REPORT) w]

proc cell_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
remove_fillers
set before [cell_state $block]
set released_nets [dict create]
foreach net [$block getNets] {
    dict set released_nets [$net getName] [llength [$net getITerms]]
}

# references
# Every reference is resolved before any pin moves: a kept cell's pin names the net it drives now.
proc pin_net {block name pin} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { eco_fail "no cell $name in the released layout" }
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { eco_fail "no net on $name/$pin" }
    return [$term getNet]
}

set new_nets [dict create]
proc new_net {block name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} { eco_fail "net $name exists already" }
        dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
}

# New loads of an input port hang behind the buffer that the port already drives, as the released
# logic does; wired to the port's own net, three inputs met logic with no buffer between.
proc port_net {port} {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT"} { return $net }
    set loads [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
    if {[llength $loads] != 1} { return $net }
    set buffer [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} { return $net }
    foreach term [$buffer getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    return $net
}

proc reference {block kind first {second ""}} {
    switch -- $kind {
        new { return [new_net $block $first] }
        port {
            set port [$block findBTerm $first]
            if {$port eq "NULL"} { eco_fail "no port $first" }
            return [port_net $port]
        }
        pin - cut { return [pin_net $block $first $second] }
        default { eco_fail "unknown reference $kind" }
    }
}

set connect_to {}
foreach item [concat $eco_connections $eco_reconnect] {
    lassign $item name pin kind first second
    lappend connect_to [list $name $pin [reference $block $kind $first $second]]
}
set redrive_to {}
foreach item $eco_redrive {
    lassign $item name pin new_cell new_pin
    lappend redrive_to [list $name $pin [pin_net $block $name $pin] $new_cell $new_pin]
}

# new cells
set created {}
set created_names {}
foreach item $eco_cells {
    lassign $item name master_name source
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { eco_fail "no master $master_name" }
    if {[$block findInst $name] ne "NULL"} { eco_fail "cell $name exists already" }
    # The database keeps the brackets of a flattened name escaped, as the released cells have them;
    # with plain brackets the extracted parasitics named 512 new registers that their reader missed.
    set stored [string map {[ \\[ ] \\]} $name]
    lappend created [odb::dbInst_create $block $master $stored]
    lappend created_names $stored
}

# connections, then cut points
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}
foreach item $connect_to {
    lassign $item name pin net
    set term [[$block findInst $name] findITerm $pin]
    if {$term eq "NULL"} { eco_fail "no pin $name/$pin" }
    touch [$term getNet]
    if {[$term getNet] ne "NULL"} { $term disconnect }
    $term connect $net
    touch $net
}
foreach item $redrive_to {
    lassign $item name pin net new_cell new_pin
    [[$block findInst $name] findITerm $pin] disconnect
    [[$block findInst $new_cell] findITerm $new_pin] connect $net
    touch $net
}

# scan enable of new flops and clock gates
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst $created {
    set se [$inst findITerm SE]
    if {$se ne "NULL"} { $se connect $scan_en }
}

# logic left without load
# Gates, repair and hold buffers whose outputs nothing reads go, round after round. Registers, clock
# gates, SRAMs, ties and the clock tree stay.
proc is_kept {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} { return 1 }
    return [regexp {^(ICG|TIE|DECAP|FILL|TAP)} [$master getName]]
}
proc sweep {block} {
    global touched
    set swept 0
    while {1} {
        set dead {}
        foreach inst [$block getInsts] {
            if {[is_kept $inst]} continue
            set outputs [lmap term [$inst getITerms] { if {![$term isOutputSignal]} continue; set term }]
            if {![llength $outputs]} continue
            set read 0
            foreach term $outputs {
                set net [$term getNet]
                if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    set read 1
                }
            }
            if {!$read} { lappend dead $inst }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                touch $net
                $term disconnect
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    dict unset touched [$net getName]
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr swept
        }
    }
    return $swept
}
set swept [sweep $block]
puts "eco1: $swept cells without load removed"
set created [lmap name $created_names { set inst [$block findInst $name]; if {$inst eq "NULL"} continue; set inst }]

# placement of new cells
# The released cells are locked, and the placer puts the new ones among them near the cells they
# connect to, spreading them by density and routing demand; released cells do not move.
set core [$block getCoreArea]
set locked_for_placement {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_for_placement [$inst getName]
    }
}
global_placement -incremental -routability_driven -density $::env(ECO1_DENSITY)
foreach inst $created {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { eco_fail "[$inst getName] was not placed" }
}

# clocks of new cells
# New gates take a clock buffer on their output, as the tree builder gave the released ones. Sinks on
# the coarse gate's branch are grouped by the released leaf buffer nearest to them, and each group of
# at most 12 gets a new leaf buffer fed from that leaf buffer's input net.
set clock_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set clock_cells {}
proc near {inst x y} {
    lassign [$inst getLocation] cx cy
    return [expr {abs($cx - $x) + abs($cy - $y)}]
}
proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set gated_net [dict create]
set branch_sinks [dict create]
set trunk_nets {}
foreach item $eco_clocks {
    lassign $item name pin kind reference
    set term [[$block findInst $name] findITerm $pin]
    switch -- $kind {
        gated {
            if {![dict exists $gated_net $reference]} {
                set gate [$block findInst $reference]
                set raw [odb::dbNet_create $block "${reference}_gclk"]
                $raw setSigType CLOCK
                lappend trunk_nets $raw
                [$gate findITerm GCLK] connect $raw
                set buffer [odb::dbInst_create $block $clock_buffer "${reference}_clkbuf"]
                lappend clock_cells $buffer
                [$buffer findITerm A] connect $raw
                set net [odb::dbNet_create $block "${reference}_clk"]
                $net setSigType CLOCK
                [$buffer findITerm Y] connect $net
                place_at $buffer {*}[$gate getLocation]
                dict set gated_net $reference $net
            }
            $term connect [dict get $gated_net $reference]
        }
        sibling {
            $term connect [pin_net $block $reference CLK]
        }
        branch {
            dict lappend branch_sinks $reference $term
        }
        default { eco_fail "unknown clock kind $kind" }
    }
}

# A gate's clock buffer sits halfway between the gate and its registers' centre where they lie apart,
# so that each of the two nets has half the wire: at the gate, a buffer's net to six registers of
# a new entry's epoch came out at 46.4 ps, over the 45 ps limit, even at the largest size.
set gate_spread [expr {10 * $dbu}]
set halfway 0
dict for {gate_name net} $gated_net {
    set buffer [$block findInst "${gate_name}_clkbuf"]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [[$term getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} continue
    lassign [[$block findInst $gate_name] getLocation] gx gy
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    if {abs($cx - $gx) + abs($cy - $gy) > $gate_spread} {
        place_at $buffer [expr {($gx + $cx) / 2}] [expr {($gy + $cy) / 2}]
        incr halfway
    }
}
puts "eco1: $halfway clock buffers halfway between their gates and registers"

proc leaf_buffers {net} {
    # buffers of the tree below a net whose outputs reach sinks other than buffers
    set leaves {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [$inst findITerm Y]
        set below [$out getNet]
        set sinks [lmap t [$below getITerms] { if {[$t isOutputSignal]} continue; set t }]
        if {[llength [lmap t $sinks { if {[string match BUF* [[[$t getInst] getMaster] getName]]} continue; set t }]]} {
            lappend leaves $inst
        } else {
            lappend leaves {*}[leaf_buffers $below]
        }
    }
    return $leaves
}
set leaf_count 0
# One new branch buffer on each feed net takes the new leaf buffers, so that the released trunk
# gains a single load: 22 leaf buffers on one trunk net took its slew to 80 ps.
set branch_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set branches [dict create]
dict for {gate_name sinks} $branch_sinks {
    set gate [$block findInst $gate_name]
    set leaves [leaf_buffers [[$gate findITerm GCLK] getNet]]
    if {![llength $leaves]} { eco_fail "no leaf buffers below $gate_name" }
    set groups [dict create]
    foreach term $sinks {
        lassign [[$term getInst] getLocation] x y
        set best [lindex [lsort -integer -index 1 [lmap leaf $leaves { list $leaf [near $leaf $x $y] }]] 0 0]
        dict lappend groups [$best getName] $term
    }
    dict for {leaf_name terms} $groups {
        set feed [[[$block findInst $leaf_name] findITerm A] getNet]
        if {![dict exists $branches [$feed getName]]} {
            set branch [odb::dbInst_create $block $branch_buffer "eco1_clk_branch_[dict size $branches]"]
            lappend clock_cells $branch
            [$branch findITerm A] connect $feed
            set branch_net [odb::dbNet_create $block "eco1_clk_branch_[dict size $branches]_net"]
            $branch_net setSigType CLOCK
            [$branch findITerm Y] connect $branch_net
            lappend trunk_nets $branch_net
            touch $feed
            dict set branches [$feed getName] [list $branch $branch_net]
        }
        lassign [dict get $branches [$feed getName]] branch branch_net
        set feed $branch_net
        for {set start 0} {$start < [llength $terms]} {incr start 12} {
            set part [lrange $terms $start [expr {$start + 11}]]
            set buffer [odb::dbInst_create $block $clock_buffer "eco1_clk_leaf_$leaf_count"]
            lappend clock_cells $buffer
            [$buffer findITerm A] connect $feed
            set net [odb::dbNet_create $block "eco1_clk_leaf_${leaf_count}_net"]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            set sum_x 0
            set sum_y 0
            foreach term $part {
                $term connect $net
                lassign [[$term getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            place_at $buffer [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
            touch $feed
            incr leaf_count
        }
    }
}
# branch buffers sit at the mean place of their leaf buffers
foreach branch_item [dict values $branches] {
    lassign $branch_item branch branch_net
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [$branch_net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [[$term getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    place_at $branch [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# new nets above the leaves carry the trunk rule, as the tree's hook gave the released ones
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "eco1: [dict size $gated_net] gated nets, $leaf_count new leaf buffers and [llength $trunk_nets] new trunk nets"
set created [concat $created $clock_cells]
set is_new [dict create]
foreach inst $created { dict set is_new [$inst getName] 1 }

# legalisation with the released cells locked
proc lock_released {block is_new} {
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend kept [$inst getName]
        }
    }
    return $kept
}
proc unlock {block kept} {
    foreach name $kept {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
    }
}
# The released cells stay locked through repair too, since hold repair otherwise makes room for its
# buffers by moving them.
set kept [concat $locked_for_placement [lock_released $block $is_new]]
detailed_placement

# scan
# The chains are traced from their inputs. Each new flop goes behind the nearest flop of the clk
# part of a chain; the chains are then cut again at equal lengths, which moves a tail run of each
# long chain to the head of the next. No chain may end on a synchroniser's first stage.
source $::env(RAE_ROOT)/flow/clock_nets.tcl
proc scan_next {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend found {*}[scan_next [output_net $inst]]
        }
    }
    return $found
}
set chains {}
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set members {}
    set next [scan_next [$port getNet]]
    while {[llength $next] == 1} {
        set inst [lindex $next 0]
        lappend members $inst
        set out [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
        set net [[$inst findITerm $out] getNet]
        set next [expr {$net eq "NULL" ? {} : [scan_next $net]}]
    }
    if {[llength $next] > 1} { eco_fail "scan chain $chain forks after [[lindex $members end] getName]" }
    lappend chains $members
}
set chain_count [llength $chains]
set lengths_before [lmap members $chains { llength [lmap inst $members { if {[string match DLL* [[$inst getMaster] getName]]} continue; set inst }] }]

# the clk part of each chain is what follows its last lockup latch
set anchors {}
foreach members $chains {
    set last_latch -1
    for {set at 0} {$at < [llength $members]} {incr at} {
        if {[string match DLL* [[[lindex $members $at] getMaster] getName]]} { set last_latch $at }
    }
    lappend anchors {*}[lrange $members [expr {$last_latch + 1}] end]
}
set behind [dict create]
set new_flops [lmap inst $created { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach anchor $anchors {
        set distance [near $anchor $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $anchor
            set best_distance $distance
        }
    }
    dict lappend behind [$best getName] $inst
}
set order {}
foreach members $chains {
    foreach inst $members {
        lappend order $inst
        if {[dict exists $behind [$inst getName]]} {
            # nearest neighbour order from the anchor
            set left [dict get $behind [$inst getName]]
            set from $inst
            while {[llength $left]} {
                lassign [$from getLocation] x y
                set next [lindex [lsort -integer -index 1 [lmap cell $left { list $cell [near $cell $x $y] }]] 0 0]
                lappend order $next
                set left [lsearch -all -inline -not -exact $left $next]
                set from $next
            }
        }
    }
}

# A synchroniser's first stage takes its data from the other clock or from a reset port.
proc term_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { return $port }
    }
    return NULL
}
proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        set driver [term_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} { return $driver }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $driver }
        set net [[signal_term $inst Input] getNet]
    }
    return NULL
}
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_through_buffers $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set gate [$driver getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} { return "" }
        set net [[$gate findITerm CLK] getNet]
    }
    return ""
}
proc first_stage {inst} {
    if {[string match DLL* [[$inst getMaster] getName]]} { return 0 }
    set driver [driver_through_buffers [[$inst findITerm D] getNet]]
    if {$driver eq "NULL"} { return 0 }
    if {[string match *dbBTerm* $driver]} { return [expr {[$driver getName] in {rst_n hresetn}}] }
    set source [$driver getInst]
    if {![[$source getMaster] isSequential]} { return 0 }
    return [expr {[clock_root $source] ne [clock_root $inst]}]
}
set flops_total [llength [lmap inst $order { if {[string match DLL* [[$inst getMaster] getName]]} continue; set inst }]]
set target [expr {int(ceil($flops_total / double($chain_count)))}]
set new_chains {}
set current {}
set count 0
# A lockup latch stays behind the flop before it: a chain may not begin with one.
proc is_latch {inst} { return [string match DLL* [[$inst getMaster] getName]] }
for {set at 0} {$at < [llength $order]} {incr at} {
    set inst [lindex $order $at]
    set next [lindex $order [expr {$at + 1}]]
    lappend current $inst
    if {![is_latch $inst]} { incr count }
    if {$count >= $target && [llength $new_chains] < $chain_count - 1 && ![first_stage $inst]
        && ($next eq "" || ![is_latch $next])} {
        lappend new_chains $current
        set current {}
        set count 0
    }
}
lappend new_chains $current
if {[llength $new_chains] != $chain_count} { eco_fail "scan: [llength $new_chains] chains after the cut" }

proc qn_net {block inst} {
    set out [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    set net [[$inst findITerm $out] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        [$inst findITerm $out] connect $net
    }
    return $net
}
set restitched 0
set restitched_names {}
set scan_record {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $new_chains $chain]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        # a shift path that already leads here, through its hold buffers, stays
        set input [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
        if {$inst ni [scan_next $source]} {
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {[$input getNet] ne "NULL"} {
                touch [$input getNet]
                $input disconnect
            }
            $input connect $source
            $inst setDoNotTouch $held
            touch $source
            incr restitched
            lappend restitched_names [$inst getName]
        }
        set source [qn_net $block $inst]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tail [driver_through_buffers [$port getNet]]
    if {$tail eq "NULL" || [string match *dbBTerm* $tail] || [$tail getInst] ne [lindex $members end]} {
        # The port keeps the buffer that drives it, whose input moves to the new tail: wired
        # straight to a scan flop across the block, the port's slew reached 0.42 ns.
        set port_driver [term_driver [$port getNet]]
        if {$port_driver ne "NULL" && ![string match *dbBTerm* $port_driver]
            && [regexp {^(BUF|HB)} [[[$port_driver getInst] getMaster] getName]]} {
            set buffer [$port_driver getInst]
            set held [$buffer isDoNotTouch]
            $buffer setDoNotTouch 0
            set input [signal_term $buffer Input]
            touch [$input getNet]
            $input disconnect
            $input connect $source
            $buffer setDoNotTouch $held
        } else {
            touch [$port getNet]
            $port disconnect
            $port connect $source
        }
        touch $source
        lappend restitched_names [$port getName]
    }
    set flops [lmap inst $members { if {[string match DLL* [[$inst getMaster] getName]]} continue; set inst }]
    set line "scan: chain $chain has [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    puts $line
    lappend scan_record $line
}
set swept_scan [sweep $block]
incr swept $swept_scan
puts "eco1: $swept_scan shift-path buffers without load removed"
set latches [expr {[llength $order] - $flops_total}]
lappend scan_record "scan: $flops_total flops in $chain_count chains, after the ECO, $latches lockup latch"
set record [open $::env(ECO1_SCAN_LOG) w]
puts $record [join $scan_record \n]
close $record
set lengths_after [lmap members $new_chains { llength [lmap inst $members { if {[string match DLL* [[$inst getMaster] getName]]} continue; set inst }] }]
puts "eco1: chains $lengths_before before, $lengths_after after; $restitched scan inputs moved"

# clock edges of the new subtrees
# On extracted wires, new leaf nets that the placement estimate put near 42 ps came out at 45.0 to
# 45.3 ps, and nets from new x1 gates to their clock buffers at 46 to 47 ps, over the 45 ps limit. As
# in the released tree's stage, a new gate or new clock buffer whose loads see more than 40 ps in the
# estimate is made one size stronger, in rounds. Released drivers stay as they are. This runs after
# timing repair, which then sees the same clock as before, and again after legalisation, which moves
# the stronger cells.
set clock_slew_aim 40.0
set size_steps [dict create \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L \
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L]
proc slowest_load {net} {
    set slowest 0.0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
    return $slowest
}
# the new gates and the clock buffers that this stage made, with the nets that they drive
set clock_drivers {}
foreach inst $created {
    set master [[$inst getMaster] getName]
    set out [expr {[string match ICG* $master] ? "GCLK" : ($inst in $clock_cells ? "Y" : "")}]
    if {$out eq ""} continue
    set net [[$inst findITerm $out] getNet]
    if {$net ne "NULL"} { lappend clock_drivers [list $inst $net] }
}
proc size_new_clocks {label} {
    global clock_drivers size_steps clock_slew_aim db
    set total 0
    for {set round 1} {$round <= 3} {incr round} {
        set stronger 0
        foreach item $clock_drivers {
            lassign $item driver net
            set master [[$driver getMaster] getName]
            if {![dict exists $size_steps $master] || [slowest_load $net] <= $clock_slew_aim} continue
            $driver swapMaster [$db findMaster [dict get $size_steps $master]]
            incr stronger
        }
        puts "eco1: clock sizing $label, round $round: $stronger new clock drivers one size stronger"
        incr total $stronger
        if {!$stronger} break
        estimate_parasitics -placement
    }
    set slowest 0.0
    foreach item $clock_drivers {
        set slowest [expr {max($slowest, [slowest_load [lindex $item 1]])}]
    }
    puts [format "eco1: clock sizing %s: new clock nets at most %.1f ps in the placement estimate, %d drivers"\
        $label $slowest [llength $clock_drivers]]
    return $total
}

# repair
# The released cells are dont_touch, so repair buffers the new and start nets and sizes only new
# cells. ECO1_RESIZE unlocks cells by name for resizing.
source $::env(RAE_ROOT)/flow/wire_rc.tcl
set resizable [expr {[info exists ::env(ECO1_RESIZE)] ? $::env(ECO1_RESIZE) : ""}]
set released_names {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getName] ni $resizable} {
        lappend released_names [$inst getName]
    }
}
set_dont_touch $released_names
estimate_parasitics -placement

report_tns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO1_REPORT).design_before
set buffers_before [llength [$block getInsts]]
repair_design
set after_design [llength [$block getInsts]]
# no cell moves, rebuilt cones, copies or clock tree changes: only sizes of new cells and buffers
set confined {-skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves -skip_last_gasp -skip_placing_again}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$confined
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
set after_first_hold [llength [$block getInsts]]
# Hold buffers on long nets broke the slew limit (0.15 ns at SS): design repair runs again on what
# they left, then hold repair on what that changed.
repair_design
set after_second_design [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
set after_hold [llength [$block getInsts]]
estimate_parasitics -placement
size_new_clocks "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO1_REPORT).design_after
report_tns
report_worst_slack -max
report_worst_slack -min
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [dict exists $before [$inst getName]]} continue
    dict set is_new [$inst getName] 1
}
detailed_placement
estimate_parasitics -placement
for {set pass 1} {$pass <= 2 && [size_new_clocks "after legalisation $pass"]} {incr pass} {
    detailed_placement
    estimate_parasitics -placement
}
unlock $block $kept
unset_dont_touch [lmap name $released_names { if {[$block findInst $name] eq "NULL"} continue; set name }]
filler_placement $::env(FILL_CELLS)
check_placement

# what changed
set after [cell_state $block]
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
foreach name [concat $added $resized $moved] {
    foreach term [[$block findInst $name] getITerms] { touch [$term getNet] }
}

# routing: every touched signal and clock net loses its wires and is routed again
source $::env(RAE_ROOT)/flow/global_route_layers.tcl
global_route -start_incremental
set reroute {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    lappend reroute $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO1_DRC_OUT) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set routed [design_is_routed]
set markers 0
if {[file exists $::env(ECO1_DRC_OUT)]} {
    set file [open $::env(ECO1_DRC_OUT)]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
}

puts $report "eco1: cells added [llength $added], removed [llength $removed], resized [llength $resized],\
 moved [llength $moved]; nets rerouted [llength $reroute]; markers $markers;\
 [expr {$routed ? "every net routed" : "nets left unrouted"}]"
puts $report "eco1: edits [llength $eco_cells] new cells, [llength $eco_redrive] cut points, [llength $eco_reconnect] pins moved;\
 $swept cells without load removed; [dict size $gated_net] gated nets, $leaf_count new leaf buffers"
puts $report "eco1: repair buffers and resized cells: design [expr {$after_design - $buffers_before}],\
 setup [expr {$after_setup - $after_design}], hold [expr {$after_first_hold - $after_setup}],\
 design again [expr {$after_second_design - $after_first_hold}], hold again [expr {$after_hold - $after_second_design}]"
puts $report "eco1: scan chains $lengths_before before, $lengths_after after, $restitched scan inputs moved"
foreach {label names} [list added $added removed $removed resized $resized moved $moved rerouted $reroute \
    restitched $restitched_names] {
    foreach name $names { puts $report "$label $name" }
}
close $report

if {!$routed} { eco_fail "nets are left unrouted after the ECO" }
if {$markers} { eco_fail "$markers router markers after the ECO" }
write_db $::env(ECO1_ODB_OUT)
write_def $::env(ECO1_DEF_OUT)
