# rae_lanes4: a repeater halfway along the clock branch of payload SRAM 3
# The branch buffer stands beside the parent of the leaf buffer nearest the SRAM, 152 um of trunk from
# the SRAM's pin buffer, and the edge at that buffer's input was 76.6 ps at SS against the 45 ps clock
# limit. A BUFx24 at the midpoint of the route (16 um west, then 60 um north) halves each run.
set block [ord::get_db_block]
set repeater [insert_buffer -net sram_clock_branch_7_net -buffer_cell BUFx24_ASAP7_75t_L \
    -location {61.8 159.8} -buffer_name sram_clock_repeater_7 -net_name sram_clock_repeater_7_net]

# both halves are clock trunks, with the trunk rule
foreach term [$repeater getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend ::eco_nets [$net getName]
}

# a stronger driver for a net of the test-mode select
# The inverter _21949_ drives 37 um of wire, and sign-off read 93.5 ps at SS on its far load against
# the 75 ps data limit. Its input comes from scan_mode, which every mode holds by case analysis, so the
# flow's timing sees no edge on the net and its repairs pass it by.
replace_cell _21949_ INVx3_ASAP7_75t_L

# a repeater on a long net of the repair chain along the north edge
# The BUFx5 load_slew206307 drives 82 um of wire to the next buffer of its chain, and sign-off read
# 79.1 ps at SS at that buffer's input against the 75 ps data limit, where the flow's estimate had it
# within. A BUFx6f at the midpoint halves the run.
insert_buffer -net net206299 -buffer_cell BUFx6f_ASAP7_75t_L -location {66.9 184.0} \
    -buffer_name eco_repeater_0 -net_name eco_repeater_0_net
