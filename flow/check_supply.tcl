# Supply connections after the power grid; an empty report means none is open

set block [ord::get_db_block]
set findings {}
set shown 20

# supply pins left open or on a net of the other kind
set open 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq $kind} continue
        set name "[$inst getName]/[[$term getMTerm] getName]"
        if {[incr open] <= $shown} {
            lappend findings [expr {$net eq "NULL" ? "open supply pin $name" : "$name on [$net getName]"}]
        }
    }
}
if {$open > $shown} {
    lappend findings "$open supply pins open or misconnected in all"
}

# each supply net in one piece, down to every cell
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies [$net getSigType]
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend findings "[$net getName]: check_power_grid failed ($message)"
        }
    }
}
foreach kind {POWER GROUND} {
    if {$kind ni $supplies} {
        lappend findings "no $kind net"
    }
}

set handle [open $::env(REPORTS_DIR)/2_4_floorplan_supply.rpt w]
if {[llength $findings]} {
    puts $handle [join $findings \n]
}
close $handle
puts "supply: [llength $findings] findings"
