# rae: a stronger driver for a net of the test-mode select
# The inverter _16333_ drives 30 um of wire to the AHB unit, and sign-off read 87.8 ps at SS on its
# loads against the 75 ps data limit. Its input comes from scan_mode, which every mode holds by case
# analysis, so the flow's timing sees no edge on the net and its repairs pass it by. An INVx3 drives
# the same wire.
replace_cell _16333_ INVx3_ASAP7_75t_L

# a repeater on the long net before an output buffer
# The BUFx6f load_slew99876 drives 79 um of wire down the east edge to the port buffer output4607,
# and sign-off read 75.16 ps at SS at that buffer's input against the 75 ps data limit, where the
# flow's estimate had it within. A BUFx6f at the midpoint halves the run.
insert_buffer -net net99868 -buffer_cell BUFx6f_ASAP7_75t_L -location {144.4 76.1} \
    -buffer_name eco_repeater_0 -net_name eco_repeater_0_net
