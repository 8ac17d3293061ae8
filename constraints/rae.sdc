# rae constraints, one file for all four modes (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func_aged
}
if {$mode ni {func func_aged shift shift_aged}} {
    error "rae.sdc: unknown mode $mode"
}
set shift [string match shift* $mode]

# clocks
if {$shift} {
    create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
    create_clock -name hclk -period 10000 -waveform {0 5000} [get_ports hclk]
} else {
    create_clock -name clk -period 1250 [get_ports clk]
    create_clock -name hclk -period 5000 [get_ports hclk]
}
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test control
# Shift holds both test inputs high and the functional modes hold them low, so each mode times
# only its own paths. The flow may leave scan_en free (SCAN_EN_FREE=1) so that shift paths get
# hold repair at 1.25 ns.
set test_level [expr {$shift ? 1 : 0}]
if {!([info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE))} {
    set_case_analysis $test_level [get_ports scan_en]
}
# Test mode takes the internal resets straight from the reset ports.
set_case_analysis $test_level [get_ports scan_mode]

# drivers and loads
# The block's timing models are written with NO_PORT_DRIVERS=1, since a model would count the driver
# into every arc.
if {!([info exists ::env(NO_PORT_DRIVERS)] && $::env(NO_PORT_DRIVERS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set ingress_in [get_ports {in_valid in_sop in_eop in_hdr* in_data* in_keep*}]
set ingress_out [get_ports in_ready]
set memory_in [get_ports {mem_rd_req_ready mem_rd_rsp_valid mem_rd_rsp_data* mem_wr_req_ready}]
set memory_out [get_ports {mem_rd_req_valid mem_rd_req_addr* mem_rd_rsp_ready mem_wr_req_valid
                           mem_wr_req_addr* mem_wr_req_data* mem_wr_req_keep*}]
set events_in [get_ports evt_ready]
set events_out [get_ports {evt_valid evt_data*}]
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_out [get_ports {hreadyout hresp hrdata*}]
set test_in [get_ports {scan_en scan_mode scan_in*}]
set test_out [get_ports scan_out*]
set resets [get_ports {rst_n hresetn}]

if {$shift} {
    # shift at 100 MHz
    set core_in [concat $ingress_in $memory_in $events_in $test_in [get_ports rst_n]]
    set core_out [concat $ingress_out $memory_out $events_out $test_out]
    set_input_delay {*}$core -max 4000 $core_in
    set_input_delay {*}$core -min 0 $core_in
    set_output_delay {*}$core -max 4000 $core_out
    set_output_delay {*}$core -min 0 $core_out
    set fabric_in [concat $ahb_in [get_ports hresetn]]
    set_input_delay {*}$fabric -max 4000 $fabric_in
    set_input_delay {*}$fabric -min 0 $fabric_in
    set_output_delay {*}$fabric -max 4000 $ahb_out
    set_output_delay {*}$fabric -min 0 $ahb_out

    # The tester holds both resets released while it shifts.
    set_case_analysis 1 $resets

    # In shift both clocks come from one source, so the functional crossings from hclk to clk
    # registers would be timed for hold. Their data is held stable by the handshake. The one scan
    # path from hclk to clk leaves a lockup latch that opens on the falling hclk edge, half a shift
    # period after the clk flop behind it samples, so it needs no hold check either.
    set_false_path -hold -from [get_clocks hclk] -to [all_registers -clock clk]
} else {
    # ingress, west edge
    set_input_delay {*}$core -max 500 $ingress_in
    set_input_delay {*}$core -min 0 $ingress_in
    set_output_delay {*}$core -max 500 $ingress_out
    set_output_delay {*}$core -min 0 $ingress_out

    # memory, east edge
    set_input_delay {*}$core -max 625 $memory_in
    set_input_delay {*}$core -min 0 $memory_in
    set_output_delay {*}$core -max 625 $memory_out
    set_output_delay {*}$core -min 0 $memory_out

    # events
    set_input_delay {*}$core -max 550 $events_in
    set_input_delay {*}$core -min 0 $events_in
    set_output_delay {*}$core -max 550 $events_out
    set_output_delay {*}$core -min 0 $events_out

    # AHB on hclk
    set_input_delay {*}$fabric -max 2500 $ahb_in
    set_input_delay {*}$fabric -min 0 $ahb_in
    set_output_delay {*}$fabric -max 2500 $ahb_out
    set_output_delay {*}$fabric -min 0 $ahb_out

    # scan ports, 40% of the clk period
    set_input_delay {*}$core -max 500 $test_in
    set_input_delay {*}$core -min 0 $test_in
    set_output_delay {*}$core -max 500 $test_out
    set_output_delay {*}$core -min 0 $test_out

    # clock crossing
    # clk and hclk are unrelated, and the control port crosses by a toggle handshake with held data
    # behind two-flop synchronisers. We bound each crossing wire to one clk period, whatever the
    # clock trees do, and check no hold across it.
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    # Crossing from hclk to clk, bounded to one clk period as above.
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    # No hold check across the unrelated clocks, clk to hclk.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
    # No hold check across the unrelated clocks, hclk to clk.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

    # resets
    # Both resets assert asynchronously and reach the registers through synchronisers, beside the
    # gates that force the handshake outputs low. Each gets a zero delay on its own clock, so that its
    # paths are timed at all, and the bound of one clk period replaces the setup check. There is no
    # hold check.
    set_input_delay {*}$core 0 [get_ports rst_n]
    set_input_delay {*}$fabric 0 [get_ports hresetn]
    set_max_delay 1250 -ignore_clock_latency -from $resets
    # Asynchronous reset ports keep no hold check.
    set_false_path -hold -from $resets

    # While hresetn is low the port drives hreadyout high and hresp low through one gate. The AHB
    # master is held in the same reset and samples neither before the first hclk edge after the
    # release, by which time both come from their registers, so this path has no timing to meet.
    set_false_path -from [get_ports hresetn] -to [get_ports {hreadyout hresp}]
}

# long-life grade
set long_life build/longlife/$mode.sdc
if {![file exists $long_life]} {
    error "rae.sdc: $long_life is missing; run scripts/longlife.py first"
}
source $long_life
