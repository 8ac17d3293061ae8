# After the tree: SRAM clocks, port budgets, timing repair and the trunk rule
source $::env(RAE_ROOT)/flow/clock_nets.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clocks on the register tree
# Each SRAM takes two buffers of its own in the place of the nearest leaf buffer of its clock and the
# buffer before it: one beside that buffer, on the same net, and a strong one at the SRAM's pins, so
# that the SRAM is clocked with the registers around it. A single buffer at either end left a long
# wire at 50 fF or on the shared net, and clock edges of 60 to 200 ps. The branch buffer is a small one,
# since it can share a net with the leaf buffers. Only buffers and inverters are followed, so the SRAM
# stays behind its own clock gate.
set branch_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set pin_buffer [$db findMaster BUFx24_ASAP7_75t_L]
set pins_by_macro [dict create]
foreach entry $::sram_clocks {
    lassign $entry inst_name pin_name net_name
    dict lappend pins_by_macro [list $inst_name $net_name] $pin_name
}
set hung 0
dict for {key pin_names} $pins_by_macro {
    lassign $key inst_name net_name
    set macro [$block findInst $inst_name]
    lassign [[$macro findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y

    # leaf nets under the SRAM's own clock net
    set leaves {}
    set todo [list [$block findNet $net_name]]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {$net eq "NULL"} continue
        set leaf 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            if {[clock_passes $term] && ![string match ICG* [[[$term getInst] getMaster] getName]]} {
                lappend todo [output_net [$term getInst]]
            } else {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net }
    }

    # nearest leaf driver
    set best ""
    set best_distance 0
    foreach net $leaves {
        set driver [lindex [lmap term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set term
        }] 0]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }

    # the branch buffer copies the leaf buffer's parent, or the leaf buffer itself where the parent
    # hangs on a clock gate, whose x1 drive takes no further load
    set driver_inst [expr {$best eq "" ? "" : [$best getInst]}]
    set copied ""
    if {$driver_inst ne "" && [is_clock_buffer $driver_inst]} {
        set copied $driver_inst
        set parent_inst [net_driver [[signal_term $driver_inst Input] getNet]]
        if {$parent_inst ne "" && [is_clock_buffer $parent_inst]} {
            set grand_parent [net_driver [[signal_term $parent_inst Input] getNet]]
            if {$grand_parent ne "" && [is_clock_buffer $grand_parent]} {
                set copied $parent_inst
            }
        }
    }
    if {$copied ne ""} {
        set branch [odb::dbInst_create $block $branch_buffer "sram_clock_branch_$hung"]
        set branch_net [odb::dbNet_create $block "sram_clock_branch_${hung}_net"]
        [signal_term $branch Input] connect [[signal_term $copied Input] getNet]
        [signal_term $branch Output] connect $branch_net
        $branch setLocation {*}[$copied getLocation]
        $branch setPlacementStatus PLACED

        set buffer [odb::dbInst_create $block $pin_buffer "sram_clock_buffer_$hung"]
        set clock_net [odb::dbNet_create $block "sram_clock_$hung"]
        [signal_term $buffer Input] connect $branch_net
        [signal_term $buffer Output] connect $clock_net
        set macro_box [$macro getBBox]
        set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -2000 : 2000}]
        $buffer setLocation [expr {$pin_x + $outward}] $pin_y
        $buffer setPlacementStatus PLACED
        foreach net [list $branch_net $clock_net] {
            $net setSigType CLOCK
        }
    } else {
        set clock_net [$block findNet $net_name]
    }
    foreach pin_name $pin_names {
        [$macro findITerm $pin_name] connect $clock_net
    }
    incr hung
    puts "cts: $inst_name on [$clock_net getName], [format %.1f [expr {$best_distance / 1000.0}]] um from the leaf driver"
}

# trunk nets that feed buffers alone
# Where the builder hung buffers and sinks on one net, the buffers move to a copy of its driver beside
# it, fed from the same net, so that their arrivals stay and the net above the leaf buffers can take
# the trunk layers, which the router keeps from nets that reach a sink. A copy is at most a BUFx8,
# whose small input keeps the edge on the shared net, the hclk port's among them.
set split_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set split 0
dict for {name kind} [clock_network] {
    if {$kind ne "trunk"} continue
    set net [$block findNet $name]
    set buffers {}
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        if {[is_clock_buffer [$term getInst]]} {
            lappend buffers $term
        } else {
            incr sinks
        }
    }
    if {!$sinks} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_buffer $driver]} {
        puts "cts: $name keeps buffers and sinks together, behind [expr {$driver eq "" ? "a port" : [$driver getName]}]"
        continue
    }
    set master [$driver getMaster]
    if {[$master getName] in {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}} {
        set master $split_buffer
    }
    set copy [odb::dbInst_create $block $master "clock_trunk_split_$split"]
    set trunk [odb::dbNet_create $block "clock_trunk_split_${split}_net"]
    $trunk setSigType CLOCK
    [signal_term $copy Input] connect [[signal_term $driver Input] getNet]
    [signal_term $copy Output] connect $trunk
    foreach term $buffers {
        $term disconnect
        $term connect $trunk
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    incr split
}
puts "cts: $split trunk nets split from their sinks"
global_connect

source $::env(RAE_ROOT)/flow/scan_reorder.tcl

# port budgets from the tree's arrivals
set ::clock_tree_built 1
source $::env(RAE_SDC)
estimate_parasitics -placement

# leaf buffers behind clock gates
# The builder roots the tree below each clock gate with the root buffer, so most gates drive one
# BUFx12f that drives six or seven registers, over 4,000 of them at four lanes. These start at the
# smallest buffer, and the rounds below make each stronger until its edge is within a tighter aim,
# because a weak driver's edge grows more from this estimate to the routed wires (45.2 ps at global
# route for 40 ps here).
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set smallest [$db findMaster [lindex $sizes 0]]
set gate_leaves [dict create]
dict for {name kind} [clock_network] {
    if {$kind ne "leaf"} continue
    set driver [net_driver [$block findNet $name]]
    if {$driver eq "" || ![is_clock_buffer $driver] || [$driver getMaster] eq $smallest} continue
    set gate [net_driver [[signal_term $driver Input] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue
    $driver swapMaster $smallest
    dict set gate_leaves [$driver getName] 1
}
puts "cts: [dict size $gate_leaves] leaf buffers behind clock gates made [lindex $sizes 0]"
estimate_parasitics -placement

# clock edges inside the tree
# The builder aims at the register pins alone, and on extracted wires the inputs of some tree buffers
# came out up to 2 ps over the 45 ps limit, against 42 ps in this estimate. Drivers whose loads see more
# than 40 ps here (35 ps behind gates) are made one size stronger, in up to four rounds.
set clock_slew_aim 40.0
set gate_leaf_aim 35.0
for {set round 1} {$round <= 4} {incr round} {
    set stronger 0
    dict for {name kind} [clock_network] {
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver eq "" || ![is_clock_buffer $driver]} continue
        set size [lsearch -exact $sizes [[$driver getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1} continue
        set slowest 0.0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            set slowest [expr {max($slowest, [get_property $pin slew_max])}]
        }
        set aim [expr {[dict exists $gate_leaves [$driver getName]] ? $gate_leaf_aim : $clock_slew_aim}]
        if {$slowest <= $aim} continue
        $driver swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
        incr stronger
    }
    puts "cts: round $round, $stronger clock buffers one size stronger"
    if {!$stronger} break
    estimate_parasitics -placement
}

source $::env(RAE_ROOT)/flow/port_adders.tcl

# output drivers beside their pins
# A timing model's clock to output leaves out the wire from the last cell to the pin, which reached
# 30 um on the four-lane east and south edges (models 10 to 13 ps early). Each output's last buffer
# therefore stands at its pin, and a long wire lies before it, where repair buffers it.
set core [$block getCoreArea]
set beside 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} continue
    set driver [net_driver [$port getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set pin [$port getBBox]
    set master [$driver getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$driver getLocation] from_x from_y
    if {abs($x - $from_x) + abs($y - $from_y) <= 5000} continue
    $driver setLocation $x $y
    incr beside
}
puts "cts: $beside output buffers moved beside their pins"

# timing repair, setup and hold at both corners
set cells_before [llength [$block getInsts]]
repair_timing_helper {*}[expr {[info exists ::env(SETUP_REPAIR_ARGS)] ? $::env(SETUP_REPAIR_ARGS) : ""}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# trunk rule on the trunk layers
# Double spacing. The width stays single, because M6 and M7 take only the widths of their table
# (0.032, then 0.16 um and up), and the router wrote double-width wires at the least width and without
# the rule's spacing.
set trunk_layers [split $::env(CLOCK_TRUNK_LAYERS)]
set widths {}
set spacings {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend widths [$layer getName] [expr {[$layer getName] in $trunk_layers ? $::env(CLOCK_TRUNK_WIDTH) : "*1"}]
    lappend spacings [$layer getName] [expr {[$layer getName] in $trunk_layers ? "*2" : "*1"}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunks 0
dict for {name kind} [clock_network] {
    if {$kind eq "trunk"} {
        assign_ndr -ndr clock_trunk -net $name
        incr trunks
    }
}
puts "cts: clock_trunk rule on $trunks trunk nets"

set ::layout_stage 4_cts
source $::env(RAE_ROOT)/flow/report_layout.tcl
