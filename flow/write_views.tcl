# Hand-off views of the routed block, one part a session
# VIEWS_STEP picks the part: layout (abstract, netlists, parasitics), model (the Liberty model of one
# mode at one corner, with only that corner loaded), probe (the block's own timing at some ports, for the
# model's check) or sdc (the constraints of one mode).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

set views $::env(VIEWS_DIR)
set mode $::env(SIGNOFF_MODE)

switch $::env(VIEWS_STEP) {
    layout {
        # abstract and netlists, written before extraction changes the database
        # M1 to M7 are closed over the whole die, and M8 and M9 are blocked at the straps alone, so
        # that the chip can route over the block between them.
        write_abstract_lef -edge_detail 0 $views/rae.lef
        # Fill, decap and tap cells have no signal pins, so only the netlist with supplies keeps them.
        write_verilog -remove_cells [find_physical_only_masters] $views/rae.v
        write_verilog -include_pwr_gnd $views/rae_pg.v

        # parasitics
        # The kit's extraction rules hold a single model, so every corner gets the same extraction.
        define_process_corner -ext_model_index 0 rules
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        foreach corner $::env(CORNERS) {
            write_spef $views/rae_$corner.spef
        }
    }
    model {
        set corner $::env(CORNERS)
        if {[llength $corner] != 1} {
            error "write_views: a timing model wants one corner loaded, not $corner"
        }

        # The port budgets count from arrivals on the extracted wires, and set_load needs the
        # parasitics read again after it.
        read_spef -corner $corner $views/rae_$corner.spef
        set ::clock_tree_built 1
        source $::env(VIEWS_SDC)
        read_spef -corner $corner $views/rae_$corner.spef

        # Port drivers stay out of the model's session, since a timer may count them into every arc.
        set applied $::env(OBJECTS_DIR)/views_${mode}_$corner.sdc
        write_sdc $applied
        set file [open $applied]
        set text [read $file]
        close $file
        if {[string first set_driving_cell $text] >= 0} {
            error "write_views: $::env(VIEWS_SDC) sets port drivers with NO_PORT_DRIVERS=1 (see $applied)"
        }

        write_timing_model -corner $corner -library_name rae_${mode}_$corner -cell_name rae \
          $views/rae_${mode}_$corner.lib
    }
    probe {
        # The block's own timing at a few ports of each interface, in the model's terms: setup and hold
        # from an ideal clock edge at the port, and clock to output without derates, at the SDC's loads.
        # The timing models are checked against these figures (scripts/check_views.py).
        set corner $::env(CORNERS)
        if {[llength $corner] != 1} {
            error "write_views: a timing probe wants one corner loaded, not $corner"
        }
        read_spef -corner $corner $views/rae_$corner.spef
        set ::clock_tree_built 1
        source $::env(VIEWS_SDC)
        read_spef -corner $corner $views/rae_$corner.spef

        # Inputs are sampled, outputs taken whole, since an output's figure depends on its wire to the pin.
        set interfaces {
            ingress clk {in_valid in_sop in_eop in_hdr[0] in_data[0] in_data[255] in_keep[3]} {in_ready}
            memory clk {mem_rd_req_ready mem_rd_rsp_valid mem_rd_rsp_data[0] mem_rd_rsp_data[255]
                        mem_wr_req_ready}
                       {mem_rd_req_valid mem_rd_req_addr* mem_rd_rsp_ready mem_wr_req_valid
                        mem_wr_req_addr* mem_wr_req_data* mem_wr_req_keep*}
            events clk {evt_ready} {evt_valid evt_data*}
            ahb hclk {hsel haddr[2] htrans[1] hwrite hsize[1] hwdata[0] hready} {hreadyout hresp hrdata*}
        }
        set probe [open $::env(VIEWS_PROBE) w]
        puts $probe "# interface port clock check ps"

        # Each probed port gets a zero budget on an ideal clock edge, once, so that timing updates once.
        foreach {interface clock inputs outputs} $interfaces {
            set_input_delay 0 -clock $clock [get_ports $inputs]
            set_output_delay 0 -clock $clock [get_ports $outputs]
        }

        # setup and hold, with the mode's derates as in the model
        foreach {interface clock inputs outputs} $interfaces {
            foreach port $inputs {
                foreach {check min_max} {setup max hold min} {
                    set values {}
                    foreach end [find_timing_paths -from [get_ports $port] -path_delay $min_max] {
                        set data [$end data_arrival_time]
                        set latency [$end target_clk_delay]
                        set margin [$end margin]
                        lappend values [expr {$check eq "setup" ? $data + $margin - $latency
                                                                : $latency + $margin - $data}]
                    }
                    if {$values eq ""} {
                        puts $probe "$interface $port $clock $check none"
                        continue
                    }
                    set value [tcl::mathfunc::max {*}$values]
                    puts $probe [format "%s %s %s %s %.2f" $interface $port $clock $check [expr {$value * 1e12}]]
                }
            }
        }

        # clock to output, without derates
        # Paths under a max or min delay (a reset pin's way to a handshake output) are no clock to
        # output: at four lanes the one from rst_n to in_ready arrived latest.
        unset_timing_derate
        foreach {interface clock inputs outputs} $interfaces {
            foreach port [lmap object [get_ports $outputs] { get_full_name $object }] {
                foreach {check min_max} {output_max max output_min min} {
                    set ends [find_timing_paths -to [get_ports $port] -path_delay $min_max \
                                -group_path_count 10 -endpoint_path_count 10]
                    set values [lmap end $ends {
                        if {[$end is_path_delay]} continue
                        $end data_arrival_time
                    }]
                    if {$values eq ""} {
                        puts $probe "$interface $port $clock $check none"
                        continue
                    }
                    set value [tcl::mathfunc::$min_max {*}$values]
                    puts $probe [format "%s %s %s %s %.2f" $interface $port $clock $check [expr {$value * 1e12}]]
                }
            }
        }
        close $probe
    }
    sdc {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $views/rae_$corner.spef
        }
        set ::clock_tree_built 1
        source $::env(RAE_SDC)
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $views/rae_$corner.spef
        }
        write_sdc $views/rae_$mode.sdc
    }
    default {
        error "write_views: unknown step $::env(VIEWS_STEP)"
    }
}
