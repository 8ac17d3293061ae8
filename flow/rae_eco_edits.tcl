# rae: a stronger driver for a net of the test-mode select
# The inverter _16333_ drives 30 um of wire to the AHB unit, and sign-off read 87.8 ps at SS on its
# loads against the 75 ps data limit. Its input comes from scan_mode, which every mode holds by case
# analysis, so the flow's timing sees no edge on the net and its repairs pass it by. An INVx3 drives
# the same wire.
replace_cell _16333_ INVx3_ASAP7_75t_L
