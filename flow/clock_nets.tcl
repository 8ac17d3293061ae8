# Clock network walk shared by the tree, route and report hooks
# A trunk net feeds buffers or inverters of the tree. A leaf net feeds only the tree's sinks: clock
# pins of registers, latches, macros and clock gates. Each gate starts a tree of its own below it.

proc clock_passes {term} {
    set master [[$term getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
        return [expr {[[$term getMTerm] getName] eq "CLK"}]
    }
    set inputs 0
    set outputs 0
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        switch [$pin getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}]
}

proc signal_term {inst direction} {
    foreach term [$inst getITerms] {
        if {[$term is${direction}Signal]} { return $term }
    }
    return NULL
}

proc output_net {inst} {
    set term [signal_term $inst Output]
    return [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
}

# buffers of the clock network, neither inverters nor clock gates
proc is_clock_buffer {inst} {
    if {[regexp {^(ICG|INV)} [[$inst getMaster] getName]]} { return 0 }
    set input [signal_term $inst Input]
    return [expr {$input ne "NULL" && [clock_passes $input]}]
}

# instance that drives a net, or nothing for a port
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

# every net of the clock network from the clock ports down, as a dict of net name to trunk or leaf
proc clock_network {{clocks {}}} {
    set block [ord::get_db_block]
    set todo {}
    foreach clock [expr {[llength $clocks] ? [get_clocks $clocks] : [all_clocks]}] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} { lappend todo [$port getNet] }
        }
    }
    set kinds [dict create]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {$net eq "NULL" || [dict exists $kinds [$net getName]]} continue
        set kind leaf
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] || ![clock_passes $term]} continue
            lappend todo [output_net [$term getInst]]
            if {[is_clock_buffer [$term getInst]] || [string match INV* [[[$term getInst] getMaster] getName]]} {
                set kind trunk
            }
        }
        dict set kinds [$net getName] $kind
    }
    return $kinds
}

# register, latch and macro clock pins below the clock ports
proc clock_sink_pins {{clocks {}}} {
    set block [ord::get_db_block]
    set pins {}
    dict for {name kind} [clock_network $clocks] {
        foreach term [[$block findNet $name] getITerms] {
            if {![$term isOutputSignal] && ![clock_passes $term]} {
                lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
            }
        }
    }
    return $pins
}
