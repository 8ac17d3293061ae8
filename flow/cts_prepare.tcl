# Before the tree: SRAMs against the M5 tracks, SRAM clock pins off the tree builder's view
set block [ord::get_db_block]

# SRAM supply stripes clear of the M5 tracks
# Each SRAM has its pins along one edge on M4, and its M4 supply stripes end 48 nm inside that edge.
# Where an M5 track ran 1 to 12 nm inside a stripe end, the router's vias there broke the stripes'
# spacing and left over 300 markers an SRAM, while 0 and 14 to 38 nm mostly routed clean. Such an SRAM
# moves outward by a third of a track. The floorplan is where this belongs; the move keeps every SRAM
# inside its halo.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin_x ""
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        lassign [$term getAvgXY] found pin_x
        break
    }
    if {$pin_x eq ""} continue
    set box [$inst getBBox]
    set inward [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set stripe_end [expr {$pin_x + $inward * 36}]
    set inside [expr {($inward * ([lindex $tracks 0] - $stripe_end)) % $pitch}]
    if {$inside == 0 || $inside > $pitch / 4} continue
    set shift [expr {-$inward * $pitch / 3}]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
    puts "cts: [$inst getName] moved by $shift nm"
}

# SRAM clock pins leave the tree builder's view
# The builder would give the SRAMs a macro tree of their own, balanced apart from the registers. They
# come off their nets here and are hung on the register tree after it is built (cts_finish.tcl).
set ::sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "CLOCK"} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        lappend ::sram_clocks [list [$inst getName] [[$term getMTerm] getName] [$net getName]]
        $term disconnect
    }
}
puts "cts: [llength $::sram_clocks] SRAM clock pins taken off their nets"
