# laypnr: every trunk net of the clock tree keeps to the trunk layers in both routers
# set_routing_layers -clock leaves a few trunk runs of up to 8 um on M4 and M5 where the detailed
# router meets the M7 straps; set_net_routing binds each net, pin access aside.
source $::env(RAE_ROOT)/flow/clock_nets.tcl
set trunk_layers [split $::env(CLOCK_TRUNK_LAYERS)]
set trunks [dict keys [dict filter [clock_network] value trunk]]
set_net_routing -layers [lindex $trunk_layers 0]-[lindex $trunk_layers end] [get_nets $trunks]
puts "trunk routing: [llength $trunks] nets on [join $trunk_layers -]"
