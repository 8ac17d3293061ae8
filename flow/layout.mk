# rae on ASAP7, from the placed database to GDS; the earlier stages' settings come from config.mk
include $(RAE_ROOT)/flow/config.mk

# timing
# The SDC is read again once the tree stands, so that the port budgets count from the tree's arrivals.
export RAE_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(RAE_ROOT)/flow/wire_rc.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# clock tree
# The tree gets no rule of its own making: the trunk rule is given in the hook after the tree, where
# the SRAM clocks are hung on the register tree and timing is repaired.
# The root buffer also roots the tree behind each of the 2,934 clock gates: BUFx24 there led the tree
# builder to leaves of three or four registers and 5,900 clock buffers; BUFx12f gives leaves of six or
# seven, 3,460 buffers and less skew, with the clock transition met (cell census run).
CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_L
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf $(CTS_ROOT_BUFFER) -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RAE_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(RAE_ROOT)/flow/cts_finish.tcl
export CLOCK_TRUNK_LAYERS = M6 M7
export CLOCK_TRUNK_WIDTH ?= *1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(RAE_ROOT)/flow/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(RAE_ROOT)/flow/report_global_route.tcl
# A reserve of 0.25 left one gcell edge a track over its adjusted capacity at four lanes, in the
# message table north of the centre, where the detailed router had free tracks; 0.20 left none.
export ROUTING_LAYER_ADJUSTMENT = 0.20
export TRUNK_LAYER_ADJUSTMENT = 0.10

# detailed route and fill
export POST_DETAIL_ROUTE_TCL = $(RAE_ROOT)/flow/report_route.tcl
export DETAILED_ROUTE_END_ITERATION = 64

# final report
# The platform leaves M8 and M9 without resistance, which stops the drop analysis of the report.
export PRE_FINAL_REPORT_TCL = $(RAE_ROOT)/flow/final_layer_rc.tcl
export SKIP_REPORT_METRICS = 1
