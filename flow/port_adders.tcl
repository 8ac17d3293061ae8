# Full adders between the ports and their registers
# The timing model writer leaves out FAx1's arc from CON to SN, so a block model misses every port
# path that takes it: the four-lane model read setup at evt_ready 13.5 ps short through the event
# queue's count adder. Each full adder in the logic between a port and its registers is therefore
# rebuilt from an exclusive-or, an exclusive-nor, a majority gate and an inverter, whose arcs the
# writer follows. The adders inside the engine stay, since synthesis needs them for speed and area.

# full adders in the combinational logic after an input port or before an output port
proc port_cone_adders {block} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set todo {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} continue
        if {[$port getNet] ne "NULL"} { lappend todo [list [$port getIoType] [$port getNet]] }
    }
    set seen [dict create]
    set adders [dict create]
    while {[llength $todo]} {
        lassign [lindex $todo end] direction net
        set todo [lrange $todo 0 end-1]
        set forward [expr {$direction eq "INPUT"}]
        foreach term [$net getITerms] {
            if {$forward == [$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
            if {[dict exists $seen "$direction [$inst getName]"]} continue
            dict set seen "$direction [$inst getName]" 1
            if {[string match FAx1* [$master getName]]} { dict set adders [$inst getName] 1 }
            foreach next [$inst getITerms] {
                if {$forward ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
                if {[$next getNet] ne "NULL"} { lappend todo [list $direction [$next getNet]] }
            }
        }
    }
    return [dict keys $adders]
}

# The new nets take names of their own, since a Verilog reader refuses a cell and a net of one name.
proc rebuild_adder {block name} {
    set db [ord::get_db]
    set adder [$block findInst $name]
    set flavor [string range [[$adder getMaster] getName] [string length FAx1] end]
    foreach pin {A B CI CON SN} { set nets($pin) [[$adder findITerm $pin] getNet] }
    lassign [$adder getLocation] x y
    odb::dbInst_destroy $adder

    set cells {}
    if {$nets(SN) ne "NULL"} {
        set half [odb::dbNet_create $block "${name}_half_net"]
        lappend cells half XOR2x2 [list A $nets(A) B $nets(B) Y $half] \
            sum XNOR2x2 [list A $half B $nets(CI) Y $nets(SN)]
    }
    if {$nets(CON) ne "NULL"} {
        set majority [odb::dbNet_create $block "${name}_majority_net"]
        lappend cells majority MAJx2 [list A $nets(A) B $nets(B) C $nets(CI) Y $majority] \
            carry INVx1 [list A $majority Y $nets(CON)]
    }
    foreach {role base pins} $cells {
        set cell [odb::dbInst_create $block [$db findMaster $base$flavor] "${name}_$role"]
        foreach {pin net} $pins { [$cell findITerm $pin] connect $net }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}

set port_adders [port_cone_adders [ord::get_db_block]]
foreach name $port_adders { rebuild_adder [ord::get_db_block] $name }
puts "port adders: [llength $port_adders] full adders beside the ports rebuilt from simple gates"
