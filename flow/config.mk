# rae on ASAP7, from the netlist to placement

export DESIGN_NAME = rae
export DESIGN_NICKNAME = rae
export PLATFORM = asap7

# RAE_ROOT, RAE_NETLIST and RAE_FLOORPLAN come from the make include
export SYNTH_NETLIST_FILES = $(RAE_NETLIST)
export SDC_FILE = $(RAE_ROOT)/constraints/rae.sdc
export SIGNOFF_MODE = func_aged

# scan_en stays free, so that the shift paths get hold repair
export SCAN_EN_FREE = 1

# views: LVT cells, SLVT for repair, SRAMs by their typical view at both corners
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
include $(RAE_FLOORPLAN)/floorplan.mk
export POST_FLOORPLAN_TCL = $(RAE_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(RAE_FLOORPLAN)/pins.tcl
export MACRO_PLACEMENT_TCL = $(RAE_FLOORPLAN)/macros.tcl
export TAPCELL_TCL = $(RAE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(RAE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(RAE_ROOT)/flow/check_supply.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RAE_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(RAE_ROOT)/flow/report_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(RAE_ROOT)/flow/report_detail_place.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement weights nets by slack but keeps none of the buffers that its own repair passes
# try: kept, they were 20,779 buffers (1,948 um2) at a worst slack of +107 ps, and left the block 8,300
# cells larger and 5 ps slower at global route than repair after placement alone (cell census run).
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SCAN_CHAINS = 8
