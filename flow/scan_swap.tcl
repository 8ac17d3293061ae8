# Scan flops and clock-gate test enables, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# flops
# Each plain flop takes the scan flop of the same drive and output. The pins differ, so the flop is
# made anew under its own name and its nets are joined again. SI stays open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(SDF|ICG)} $master]} {
            lappend kept "[$inst getName] ($master)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}

# clock gates
# Gates that synthesis added have their test enable tied low. They join scan_en, and ties left
# without a load go.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_en} continue
    $enable disconnect
    $enable connect $scan_en
    incr joined
}
set ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output NULL
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { set output $term }
    }
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr ties
}

puts "scan: $swapped flops swapped, $joined clock-gate test enables joined to scan_en, $ties ties removed"
if {[llength $kept]} {
    puts "scan: [llength $kept] registers stay off the chains: [lrange $kept 0 9]"
}
