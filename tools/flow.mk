# Synthesis (gatesyn), floorplan and placement (laypnr under OpenROAD-flow-scripts), equivalence (eqcheck)
# and the early sign-off of rae. Include from the top Makefile, or run `make -f tools/flow.mk TARGET` from
# the project root.

RAE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_MK := $(RAE_ROOT)/tools/flow.mk
BUILD ?= $(RAE_ROOT)/build
LANES ?= 2
FLOW_VARIANT ?= lanes$(LANES)

# The level that the lane count builds: rae at two lanes, the derivative rae_lanes4 at four, each with
# its design file and a folder of its own for the checks after the flow. ECO = eco1 builds release
# 1.2's level rae_eco1 (32 active-window entries at two lanes) from the patched copy of rtl/ and tb/,
# through the same stages and floorplan scripts as rae. tools/eco1.mk, the earlier functional ECO of
# release 1.0's routed database, is no longer part of the build.
ECO ?=
ifeq ($(ECO),eco1)
LANES = 2
FLOW_VARIANT = eco1
LEVEL = rae_eco1
DESIGN_FILE = build/eco1/src/design.json
LEVEL_BUILD = $(BUILD)/eco1
FILE_LIST = $(BUILD)/eco1/src/rtl.f
# routing findings of this layout for the ECO stage
ECO_FINDINGS = flow/eco1_route_findings.txt
# the package that the power bench reads its table depths from
POWER_PKG = $(LEVEL_BUILD)/src/rtl/rae_pkg.sv
else
LEVEL = $(if $(filter 4,$(LANES)),rae_lanes4,rae)
DESIGN_FILE = $(if $(filter 4,$(LANES)),design_lanes4.json,design.json)
LEVEL_BUILD = $(if $(filter 4,$(LANES)),$(BUILD)/lanes4,$(BUILD))
# cell edits of each layout for the ECO stage
ECO_EDITS = $(RAE_ROOT)/flow/$(if $(filter 4,$(LANES)),lanes4,rae)_eco_edits.tcl
endif
RAE_DEFINE = -DRAE_LANES=$(LANES)
FLOW_DIR ?= $(BUILD)/flow/$(FLOW_VARIANT)
FLOW_CORES ?= 8
FLOW_ARGS ?=
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_SDC ?= $(RAE_ROOT)/constraints/rae.sdc
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
SIGNOFF_HELPER = /opt/signoff/sdc.tcl

# RTL: a given file list, else design.json's list, else the package first and every other file of rtl/
FILE_LIST ?=
RTL_LIST = $(if $(FILE_LIST),$(abspath $(FILE_LIST)),$(FLOW_DIR)/rtl.f)
RTL_FILES := rtl/rae_pkg.sv $(filter-out rtl/rae_pkg.sv,$(patsubst $(RAE_ROOT)/%,%,$(wildcard $(RAE_ROOT)/rtl/*.sv)))

SYNTH_DIR = $(FLOW_DIR)/synth
NETLIST = $(SYNTH_DIR)/rae.v
FLOORPLAN_DIR = $(FLOW_DIR)/floorplan
LONG_LIFE_DIR = $(BUILD)/longlife
LONG_LIFE = $(LONG_LIFE_DIR)/func_aged.sdc
RESULTS = $(FLOW_DIR)/results/asap7/rae/base
LOGS = $(FLOW_DIR)/logs/asap7/rae/base
REPORTS = $(FLOW_DIR)/reports/asap7/rae/base
FLOORPLAN_ODB = $(RESULTS)/2_floorplan.odb
PLACED_DEF = $(FLOW_DIR)/rae_placed.def
PLACED_NETLIST = $(FLOW_DIR)/rae_placed.v
STAMPS = $(FLOW_DIR)/stamps

SYNTH_VT ?= LVT
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL*
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACRO_LIB = $(LIB_DIR)/fakeregfile_128x64.lib
slow_libs = $(foreach group,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
              OA_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib SIMPLE_$(1)_SS_nldm_211120.lib.gz, \
              $(LIB_DIR)/asap7sc7p5t_$(group))
SLOW_LIBS = $(call slow_libs,LVT)
LEF_DIR = $(PLATFORM_DIR)/lef
LEFS = $(addprefix $(LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
         asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

# Stages run again when the content of their inputs changes, whatever the dates say. Each stamp holds
# the hashes of a stage's files and settings and is only rewritten when one of them changes.
STAMP = python3 $(RAE_ROOT)/scripts/stamp.py --root $(RAE_ROOT)
version = $(shell $(1) --version 2>&1 | head -n 1)
comma := ,

ORFS = cd $(RAE_ROOT) && $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(RAE_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=base \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_CORES) \
	RAE_ROOT=$(RAE_ROOT) RAE_NETLIST=$(NETLIST) RAE_FLOORPLAN=$(FLOORPLAN_DIR) SDC_FILE=$(FLOW_SDC) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOW_SETTINGS = --var 'FLOW_DONT_USE=$(FLOW_DONT_USE)' --var 'FLOW_ARGS=$(FLOW_ARGS)' \
	--var FLOW_HOME=$(FLOW_HOME) --var PLATFORM_DIR=$(PLATFORM_DIR) --var 'laypnr=$(call version,laypnr)'

.PHONY: macro_view synth release_netlist eqcheck_release floorplan place check_floorplan check_supply check_constraints eqcheck early picture \
	cts global_route route eco final clock_slew check_clock_layers cell_census timing_triage ci_flow flow_clean FORCE
.DELETE_ON_ERROR:

FORCE:

# long-life SDC settings from the kit, shared by all variants
$(LONG_LIFE_DIR)/longlife.stamp: FORCE
	$(STAMP) $@ $(RAE_ROOT)/scripts/longlife.py $(SLOW_LIBS) $(MACRO_LIB)

$(LONG_LIFE): $(LONG_LIFE_DIR)/longlife.stamp
	python3 $(RAE_ROOT)/scripts/longlife.py $(addprefix --lib ,$(SLOW_LIBS)) \
	  --macro-lib-dir $(PLATFORM_DIR)/lib --macro fakeregfile_128x64 --out $(LONG_LIFE_DIR)

# the SRAM's view without its power, which the sign-off configuration names
MACRO_VIEW = $(BUILD)/macro/fakeregfile_128x64.lib

$(BUILD)/macro/macro_view.stamp: FORCE
	mkdir -p $(dir $@)
	$(STAMP) $@ $(RAE_ROOT)/scripts/macro_view.py $(MACRO_LIB)

$(MACRO_VIEW): $(BUILD)/macro/macro_view.stamp
	python3 $(RAE_ROOT)/scripts/macro_view.py --lib $(MACRO_LIB) --out $@

macro_view: $(MACRO_VIEW)

# the patched copy of the eco1 level, written again whenever rtl/, tb/ or eco/ change
ifeq ($(ECO),eco1)
$(FILE_LIST): FORCE
	cd $(RAE_ROOT) && $(MAKE) --no-print-directory eco_src
endif

# synthesis
$(FLOW_DIR)/rtl.f: FORCE
	mkdir -p $(dir $@)
	if [ -f $(RAE_ROOT)/design.json ]; then \
	  python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(RAE_ROOT)/design.json > $@.$$$$; \
	else \
	  printf '%s\n' $(RTL_FILES) > $@.$$$$; \
	fi; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(STAMPS)/synth.stamp: FORCE $(RTL_LIST) $(LONG_LIFE)
	$(STAMP) $@ --list $(RTL_LIST) $(LONG_LIFE) $(RAE_ROOT)/tools/synth.tcl $(FLOW_SDC) $(SIGNOFF_HELPER) \
	  --var LANES=$(LANES) --var 'SYNTH_VT=$(SYNTH_VT)' --var 'SYNTH_DONT_USE=$(SYNTH_DONT_USE)' \
	  --var PLATFORM_DIR=$(PLATFORM_DIR) --var 'gatesyn=$(call version,gatesyn)'

$(NETLIST): $(STAMPS)/synth.stamp
	mkdir -p $(SYNTH_DIR)
	cd $(RAE_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT="$(SYNTH_VT)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SDC_FILE=$(FLOW_SDC) NUM_CORES=$(FLOW_CORES) \
	  gatesyn tools/synth.tcl $(SYNTH_DIR) $(LANES) $(RTL_LIST) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E '^(cells|registers|area|wns|tns) ' $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# floorplan: outline, macros and pin sides first, then the flow's floorplan steps
$(STAMPS)/outline.stamp: FORCE $(NETLIST)
	$(STAMP) $@ $(NETLIST) $(RAE_ROOT)/flow/floorplan.py $(LEFS) $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	  --var LANES=$(LANES)

$(FLOORPLAN_DIR)/floorplan.mk: $(STAMPS)/outline.stamp
	python3 $(RAE_ROOT)/flow/floorplan.py --netlist $(NETLIST) \
	  --lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(LEF_DIR)/fakeregfile_128x64.lef --lanes $(LANES) --out $(FLOORPLAN_DIR) \
	  --tech-lef $(LEF_DIR)/asap7_tech_1x_201209.lef --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Each stage is redone when its own hooks or an earlier stage's change. Other scripts of flow/ (views,
# power, reports of the final layout) redo no stage.
PLACE_HOOKS = $(addprefix $(RAE_ROOT)/flow/,scan_stitch.tcl report_place.tcl report_global_place.tcl \
	report_detail_place.tcl)
CTS_HOOKS = $(addprefix $(RAE_ROOT)/flow/,wire_rc.tcl clock_nets.tcl report_layout.tcl cts_prepare.tcl \
	scan_reorder.tcl port_adders.tcl \
	cts_finish.tcl)
ROUTE_HOOKS = $(addprefix $(RAE_ROOT)/flow/,global_route_layers.tcl report_global_route.tcl report_route.tcl)
FINAL_HOOKS = $(addprefix $(RAE_ROOT)/flow/,final_layer_rc.tcl report_final.tcl)
LAYOUT_HOOKS = $(CTS_HOOKS) $(ROUTE_HOOKS) $(FINAL_HOOKS)
FLOORPLAN_HOOKS = $(addprefix $(RAE_ROOT)/flow/,scan_swap.tcl tapcell.tcl pdn.tcl check_supply.tcl)

$(STAMPS)/floorplan.stamp: FORCE $(NETLIST) $(LONG_LIFE) $(FLOORPLAN_DIR)/floorplan.mk
	$(STAMP) $@ $(NETLIST) $(FLOW_SDC) $(LONG_LIFE) $(SIGNOFF_HELPER) \
	  $(addprefix $(FLOORPLAN_DIR)/,floorplan.mk macros.tcl pins.tcl) \
	  $(RAE_ROOT)/flow/config.mk $(FLOORPLAN_HOOKS) $(FLOW_SETTINGS)

# Only this stage's files go: a later stage whose inputs come out the same keeps its results.
$(FLOORPLAN_ODB): $(STAMPS)/floorplan.stamp
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(LOGS)/1_* $(LOGS)/2_* $(REPORTS)/2_*
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

floorplan: $(FLOORPLAN_ODB)

# placement: global placement with its timing report at the slow corner, then repair and legalization
$(STAMPS)/place.stamp: FORCE $(FLOORPLAN_ODB)
	$(STAMP) $@ $(FLOORPLAN_ODB) $(RESULTS)/2_floorplan.sdc $(RAE_ROOT)/flow/config.mk \
	  $(FLOORPLAN_HOOKS) $(PLACE_HOOKS) $(FLOW_SETTINGS)

$(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMPS)/place.stamp
	rm -f $(RESULTS)/3_* $(LOGS)/3_* $(REPORTS)/3_*
	$(ORFS) -o $(FLOORPLAN_ODB) -o $(RESULTS)/2_floorplan.sdc $(RESULTS)/3_5_place_dp.odb
	cp $(RESULTS)/3_5_place_dp.v $(PLACED_NETLIST)
	cp $(RESULTS)/3_5_place_dp.def $(PLACED_DEF)

place: $(PLACED_DEF)
	cat $(REPORTS)/3_3_place_gp_timing.rpt $(REPORTS)/3_5_place_dp_timing.rpt

# clock tree and the later stages, with flow/layout.mk on top of flow/config.mk
# Each stage reads the database of the one before, its own hooks and both settings files. `-o` with the
# placed DEF continues from the placed database without looking at the RTL.
ORFS_LAYOUT = $(subst flow/config.mk,flow/layout.mk,$(ORFS)) TRUNK_ROUTING_TCL=$(TRUNK_ROUTING_TCL) \
	SETUP_REPAIR_ARGS='$(SETUP_REPAIR_ARGS)'
TRUNK_ROUTING_TCL = $(RAE_ROOT)/tools/trunk_routing.tcl
LAYOUT_SETTINGS = $(RAE_ROOT)/flow/config.mk $(RAE_ROOT)/flow/layout.mk $(FLOW_SETTINGS)
CTS_ODB = $(RESULTS)/4_cts.odb
# Setup repair after the tree changes the cells of failing paths alone. Sizing every cell there for
# slack and area, whichever ends fail, added 6.7% of cell area for slack that sign-off did not need,
# and the repair at global route closes what this one leaves.
SETUP_REPAIR_ARGS ?= -few_cells

$(STAMPS)/cts.stamp: FORCE $(PLACED_DEF) $(LONG_LIFE)
	$(STAMP) $@ $(RESULTS)/3_5_place_dp.odb $(RESULTS)/2_floorplan.sdc $(FLOW_SDC) $(LONG_LIFE) \
	  $(SIGNOFF_HELPER) $(CTS_HOOKS) $(LAYOUT_SETTINGS) --var 'SETUP_REPAIR_ARGS=$(SETUP_REPAIR_ARGS)'

$(CTS_ODB): $(STAMPS)/cts.stamp
	rm -f $(RESULTS)/3_place.* $(RESULTS)/4_* $(LOGS)/4_* $(REPORTS)/4_*
	$(ORFS_LAYOUT) do-3_place do-3_place.sdc do-4_1_cts do-4_cts

cts: $(CTS_ODB)
	cat $(REPORTS)/4_cts_layout.rpt

# global route with its repair, on the tree's database
GRT_ODB = $(RESULTS)/5_1_grt.odb
SHARED_HOOKS = $(addprefix $(RAE_ROOT)/flow/,wire_rc.tcl clock_nets.tcl report_layout.tcl)

$(STAMPS)/global_route.stamp: FORCE $(CTS_ODB)
	$(STAMP) $@ $(CTS_ODB) $(RESULTS)/4_cts.sdc $(SHARED_HOOKS) $(ROUTE_HOOKS) $(TRUNK_ROUTING_TCL) $(LAYOUT_SETTINGS)

$(GRT_ODB): $(STAMPS)/global_route.stamp
	rm -f $(RESULTS)/5_1_* $(RESULTS)/route.guide $(LOGS)/5_1_* $(REPORTS)/5_1_* $(REPORTS)/congestion*.rpt
	$(ORFS_LAYOUT) do-5_1_grt

global_route: $(GRT_ODB)
	grep -h 'GRT-0096\|overflow' $(LOGS)/5_1_grt.log | tail -n 3
	cat $(REPORTS)/5_1_grt_layout.rpt

# Detailed routing starts only when the last global route, whose guides it follows, ends without
# overflow, and with setup at the slow corner no worse than ROUTE_SETUP_FLOOR (ps), since repair after
# it is slow and moves wires.
ROUTE_ODB = $(RESULTS)/5_route.odb
ROUTE_DEF = $(RESULTS)/5_2_route.def
ROUTE_SETUP_FLOOR ?= -20

$(STAMPS)/route.stamp: FORCE $(GRT_ODB)
	$(STAMP) $@ $(GRT_ODB) $(RESULTS)/5_1_grt.sdc $(RESULTS)/route.guide $(ROUTE_HOOKS) $(LAYOUT_SETTINGS) \
	  --var ROUTE_SETUP_FLOOR=$(ROUTE_SETUP_FLOOR)

$(ROUTE_ODB) $(ROUTE_DEF) &: $(STAMPS)/route.stamp
	python3 $(RAE_ROOT)/tools/route_start.py --log $(LOGS)/5_1_grt.log \
	  --report $(REPORTS)/5_1_grt_layout.rpt --setup-floor $(ROUTE_SETUP_FLOOR)
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(LOGS)/5_2_* $(LOGS)/5_3_* $(REPORTS)/5_route_drc.rpt*
	$(ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(ROUTE_ODB)
	grep -h 'DRT-0199\|violations' $(LOGS)/5_2_route.log | tail -n 2

# ECO on the routed database (flow/eco.tcl), run by laypnr in the flow's environment. It reroutes
# the clock trunks' wires off the trunk layers (listed by scripts/check_clock_layers.py, with the wire's
# layer kept out of its box meanwhile), the nets of a level's own findings in ECO_FINDINGS (same form),
# the nets of the router's markers, and the nets of any cell edits given in ECO_EDITS (a Tcl file),
# with unchanged cells fixed. Its database takes the place of the flow's density-fill stage
# (6_1_fill.odb), which this platform leaves as a copy of the routed one. With nothing to do it passes
# the routed database on unchanged.
ECO_ODB = $(RESULTS)/6_1_fill.odb
ECO_DEF = $(RESULTS)/5_4_eco.def
ECO_TARGETS = $(RESULTS)/5_4_eco_targets.txt
ECO_REPORT = $(REPORTS)/5_4_eco.rpt
ECO_EDITS ?=
ECO_FINDINGS ?=
# A reroute can leave a trunk jog off its layers somewhere else, so the stage checks its result and
# starts again from the routed database with the new wires kept out as well, up to ECO_ROUNDS times.
# What is left after that fails check_clock_layers. A jog that comes back moves by a track each time,
# so each round keeps out a wider box around what the one before left (um on each side).
ECO_ROUNDS ?= 3
ECO_ROUND_GROW ?= 1.0 3.0 3.0
CLOCK_LAYER_CHECK = python3 $(RAE_ROOT)/scripts/check_clock_layers.py $(foreach lef,$(LEFS),--lef $(lef)) \
	--layers M6 M7 --rule clock_trunk

$(STAMPS)/eco.stamp: FORCE $(ROUTE_ODB)
	$(STAMP) $@ $(ROUTE_ODB) $(ROUTE_DEF) $(RESULTS)/5_route.sdc $(REPORTS)/5_route_drc.rpt \
	  $(RAE_ROOT)/flow/eco.tcl $(RAE_ROOT)/flow/global_route_layers.tcl $(TRUNK_ROUTING_TCL) \
	  $(RAE_ROOT)/scripts/check_clock_layers.py $(ECO_EDITS) $(addprefix $(RAE_ROOT)/,$(ECO_FINDINGS)) \
	  $(LAYOUT_SETTINGS) --var ECO_ROUNDS=$(ECO_ROUNDS) --var 'ECO_ROUND_GROW=$(ECO_ROUND_GROW)'

$(ECO_ODB) $(ECO_DEF) &: $(STAMPS)/eco.stamp
	rm -f $(ECO_ODB) $(ECO_DEF) $(ECO_TARGETS) $(ECO_TARGETS).round $(ECO_REPORT) $(RESULTS)/6_1_fill.sdc \
	  $(REPORTS)/5_4_eco_drc.rpt
	$(CLOCK_LAYER_CHECK) --def $(ROUTE_DEF) --targets $(ECO_TARGETS)
	$(if $(ECO_FINDINGS),cat $(RAE_ROOT)/$(ECO_FINDINGS) >> $(ECO_TARGETS))
	for round in $(shell seq $(ECO_ROUNDS)); do \
	  $(ORFS_LAYOUT) run RUN_SCRIPT=$(RAE_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_ODB_IN=$(abspath $(ROUTE_ODB)) ECO_SDC=$(abspath $(RESULTS)/5_route.sdc) \
	    ECO_DEF_IN=$(abspath $(ROUTE_DEF)) ECO_ODB_OUT=$(abspath $(ECO_ODB)) ECO_DEF_OUT=$(abspath $(ECO_DEF)) \
	    ECO_REPORT=$(abspath $(ECO_REPORT)) ECO_DRC_IN=$(abspath $(REPORTS)/5_route_drc.rpt) \
	    ECO_DRC_OUT=$(abspath $(REPORTS)/5_4_eco_drc.rpt) ECO_TARGETS=$(abspath $(ECO_TARGETS)) \
	    $(if $(ECO_EDITS),ECO_EDITS=$(abspath $(ECO_EDITS))) > /dev/null || { tail -n 30 $(LOGS)/5_4_eco.log; exit 1; }; \
	  test -s $(ECO_ODB) && test -s $(ECO_DEF) || exit 1; \
	  $(CLOCK_LAYER_CHECK) --def $(ECO_DEF) --targets $(ECO_TARGETS).round \
	    --grow $$(echo $(ECO_ROUND_GROW) | cut -d ' ' -f $$round) || exit 1; \
	  if ! test -s $(ECO_TARGETS).round; then echo "eco: round $$round left no clock wire off the trunk layers"; break; fi; \
	  echo "eco: round $$round left $$(wc -l < $(ECO_TARGETS).round) clock wires off the trunk layers"; \
	  cat $(ECO_TARGETS).round >> $(ECO_TARGETS); \
	done
	touch $(ECO_ODB) $(ECO_DEF)
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	cat $(ECO_REPORT) | head -n 1

eco: $(ECO_ODB)
	cat $(ECO_REPORT)

# the stitch record for the scan shift run on the final netlist, and a level's own sign-off steps
SCAN_FINAL_LOG ?= $(LOGS)/4_1_cts.log
LEVEL_STEPS ?=

# Every clock net above the leaf buffers on the trunk layers, with its rule, after the ECO
check_clock_layers: $(ECO_DEF)
	$(CLOCK_LAYER_CHECK) --def $(ECO_DEF)

# final report and GDS, then timing in each mode at each corner in a session of its own
FINAL_GDS = $(RESULTS)/6_final.gds
FINAL_MODES = func_aged func shift_aged shift

$(STAMPS)/final.stamp: FORCE $(ECO_ODB)
	$(STAMP) $@ $(ECO_ODB) $(RESULTS)/6_1_fill.sdc $(FLOW_SDC) $(wildcard $(LONG_LIFE_DIR)/func*.sdc) \
	  $(SHARED_HOOKS) $(FINAL_HOOKS) $(LAYOUT_SETTINGS)

$(FINAL_GDS): $(STAMPS)/final.stamp
	rm -f $(RESULTS)/6_final* $(RESULTS)/6_1_merged.gds $(LOGS)/6_* $(REPORTS)/6_*
	$(ORFS_LAYOUT) do-6_final.sdc do-6_report do-gds
	for mode in $(FINAL_MODES); do \
	  for corner in slow fast; do \
	    $(ORFS_LAYOUT) run RUN_SCRIPT=$(RAE_ROOT)/flow/report_final.tcl RUN_LOG_NAME_STEM=6_timing_$${mode}_$$corner \
	      SIGNOFF_MODE=$$mode CORNERS=$$corner > /dev/null; \
	    test -s $(REPORTS)/6_final_$${mode}_$${corner}_layout.rpt || exit 1; \
	  done; \
	done

# the layout that signoff/rae.toml names
FINAL_DEF = $(FLOW_DIR)/rae_final.def

$(FINAL_DEF): $(FINAL_GDS)
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FINAL_GDS) $(FLOW_DIR)/rae_final.gds

final: $(FINAL_DEF)
	cat $(REPORTS)/6_final_*_layout.rpt

# Where the cells come from: each stage's database listed by laypnr, then sorted by step and kind
CENSUS_DIR = $(FLOW_DIR)/census
# Each entry is a stage's label and its database, without .odb.
census_in = $(foreach entry,$(2),$(firstword $(subst :, ,$(entry))):$(1)/$(lastword $(subst :, ,$(entry))))
CENSUS_STAGES ?= $(call census_in,$(RESULTS),synthesis:1_synth floorplan:2_1_floorplan taps:2_3_floorplan_tapcell \
	scan_stitch:3_1_place_gp_skip_io global_placement:3_3_place_gp design_repair:3_4_place_resized \
	clock_tree:4_1_cts global_route:5_1_grt final:6_final)
census_label = $(firstword $(subst :, ,$(1)))

cell_census: $(FINAL_DEF)
	mkdir -p $(CENSUS_DIR)
	rm -f $(CENSUS_DIR)/*.cells $(CENSUS_DIR)/census.rpt
	$(foreach entry,$(CENSUS_STAGES),CENSUS_ODB=$(lastword $(subst :, ,$(entry))).odb \
	  CENSUS_OUT=$(CENSUS_DIR)/$(call census_label,$(entry)).cells \
	  laypnr -exit $(RAE_ROOT)/flow/dump_cells.tcl > $(CENSUS_DIR)/$(call census_label,$(entry)).log 2>&1 || exit 1;)
	python3 $(RAE_ROOT)/scripts/cell_census.py --exclude 'fill and decap' --out $(CENSUS_DIR)/census.rpt \
	  $(foreach entry,$(CENSUS_STAGES),--stage $(call census_label,$(entry))=$(CENSUS_DIR)/$(call census_label,$(entry)).cells)

# Worst setup and hold in func_aged by path group of the engine, from the final endpoint reports
TRIAGE = $(FLOW_DIR)/timing_triage.rpt

timing_triage: $(FINAL_DEF)
	python3 $(RAE_ROOT)/scripts/timing_triage.py --setup $(REPORTS)/6_final_func_aged_slow_setup_ends.rpt \
	  --hold $(REPORTS)/6_final_func_aged_fast_hold_ends.rpt --out $(TRIAGE)

# checks of the layout, on the placed DEF unless a level names another
FLOORPLAN_CHECK_DEF ?= $(PLACED_DEF)
FLOORPLAN_CHECK_ARGS ?=
FLOORPLAN_LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
	fakeregfile_128x64,--lef $(LEF_DIR)/$(lef).lef)

check_floorplan: $(FLOORPLAN_CHECK_DEF)
	python3 $(RAE_ROOT)/scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) --config $(RAE_ROOT)/flow/config.mk \
	  $(FLOORPLAN_LEFS) $(FLOORPLAN_CHECK_ARGS)

# The hook after the power grid lists open supply pins and grid parts cut off; its report must be empty.
SUPPLY_REPORT = $(REPORTS)/2_4_floorplan_supply.rpt

check_supply: $(FLOORPLAN_ODB)
	test -f $(SUPPLY_REPORT)
	if [ -s $(SUPPLY_REPORT) ]; then cat $(SUPPLY_REPORT); exit 1; fi
	@echo "check_supply: every supply pin is connected and the grid is whole"

# Unmatched names in the SDC are only warnings in synthesis (SDC-002) and in the flow (STA-0366 and
# its kin), and check_setup after each placement step lists unconstrained endpoints and unclocked
# registers. Each grep must run and find nothing (exit 1), and each report must be empty.
CHECK_SETUP_REPORTS = $(REPORTS)/3_3_place_gp_check_setup.rpt $(REPORTS)/3_5_place_dp_check_setup.rpt

check_constraints: $(PLACED_DEF)
	status=0; \
	grep -H 'Warning: \[SDC-' $(SYNTH_DIR)/synth.log; test $$? -eq 1 || status=1; \
	grep -HE '\[(WARNING|ERROR) STA-[0-9]+\] .*not found' $(LOGS)/*.log; test $$? -eq 1 || status=1; \
	for report in $(CHECK_SETUP_REPORTS); do \
	  if [ ! -f $$report ]; then echo "$$report is missing"; status=1; \
	  elif [ -s $$report ]; then grep -H -v '^  ' $$report; status=1; fi; \
	done; \
	test $$status -eq 0
	@echo "check_constraints: every SDC name matches and every endpoint is constrained"

# equivalence of the placed netlist with the RTL
# eqcheck wants the real folder, inputs one folder below it, and the scan outputs off both sides.
EQ_NETLIST ?= $(PLACED_NETLIST)
EQ_DIR ?= $(FLOW_DIR)/eqcheck
EQ_BUDGET ?= 300
EQ_LIBS = $(SLOW_LIBS) $(call slow_libs,SLVT) $(MACRO_LIB)

$(EQ_DIR)/eqcheck.stamp: FORCE $(RTL_LIST) $(EQ_NETLIST) $(NETLIST)
	$(STAMP) $@ --list $(RTL_LIST) $(EQ_NETLIST) $(SYNTH_DIR)/stages/hints.lec $(EQ_LIBS) \
	  $(RAE_ROOT)/tools/eqcheck_job.py --var LANES=$(LANES) --var EQ_BUDGET=$(EQ_BUDGET) \
	  --var 'gatesyn=$(call version,gatesyn)' --var 'eqcheck=$(call version,eqcheck)'

$(EQ_DIR)/pass: $(EQ_DIR)/eqcheck.stamp
	rm -rf $@ $(EQ_DIR)/in
	mkdir -p $(EQ_DIR)/in
	cd $(RAE_ROOT) && gatesyn ref --top rae -D RAE_LANES=$(LANES) -G LANES=$(LANES) \
	  --lib $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib --lib $(MACRO_LIB) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $$(cat $(RTL_LIST)) > $(EQ_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQ_DIR)/ref.log; exit 1)
	real=$$(realpath $(EQ_DIR)) && \
	python3 $(RAE_ROOT)/tools/eqcheck_job.py --folder $$real --netlist $(EQ_NETLIST) --top rae \
	  $(addprefix --lib ,$(EQ_LIBS)) --stages $(SYNTH_DIR)/stages --clock clk --clock hclk \
	  --constant scan_en=0 --constant scan_mode=0 --remove-port scan_out \
	  --budget $(EQ_BUDGET) --threads $(FLOW_CORES) && \
	cd $$real && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 15 run.log; echo "eqcheck: exit $$status"; test $$status -eq 0; }
	touch $@

eqcheck: $(EQ_DIR)/pass

# The two-lane synthesis against release 1.0's, synthesized again from its commit in a folder of its
# own (its synthesis script reads the build folder inside its checkout), register by register. Every change for the four-lane derivative must leave it equal.
RELEASE_COMMIT ?= 9496d6f9eeb1d2b29b749a157dc9d54633a98c09
RELEASE_BUILD = $(BUILD)/release
RELEASE_SRC = $(RELEASE_BUILD)/src
RELEASE_NETLIST = $(RELEASE_SRC)/build/flow/lanes2/synth/rae.v
RELEASE_EQ_DIR = $(BUILD)/flow/lanes2/eqcheck_release

$(RELEASE_BUILD)/release.stamp: FORCE
	mkdir -p $(RELEASE_BUILD)
	$(STAMP) $@ --var RELEASE_COMMIT=$(RELEASE_COMMIT) --var 'gatesyn=$(call version,gatesyn)'

$(RELEASE_NETLIST): $(RELEASE_BUILD)/release.stamp
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC)
	cd $(RAE_ROOT) && git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SRC)
	$(MAKE) -C $(RELEASE_SRC) -f tools/flow.mk synth RAE_ROOT=$(abspath $(RELEASE_SRC)) \
	  BUILD=$(abspath $(RELEASE_SRC))/build LANES=2 FLOW_VARIANT=lanes2 FLOW_CORES=$(FLOW_CORES) FLOW_ARGS= FILE_LIST=

release_netlist: $(RELEASE_NETLIST)

$(RELEASE_EQ_DIR)/eqcheck.stamp: FORCE $(RELEASE_NETLIST) $(NETLIST)
	mkdir -p $(RELEASE_EQ_DIR)
	$(STAMP) $@ $(RELEASE_NETLIST) $(NETLIST) $(EQ_LIBS) --var EQ_BUDGET=$(EQ_BUDGET) \
	  --var 'eqcheck=$(call version,eqcheck)'

$(RELEASE_EQ_DIR)/pass: $(RELEASE_EQ_DIR)/eqcheck.stamp
	test "$(LANES)" = 2 || { echo "eqcheck_release: LANES must be 2"; exit 1; }
	rm -rf $@ $(RELEASE_EQ_DIR)/in
	mkdir -p $(RELEASE_EQ_DIR)/in
	cp $(RELEASE_NETLIST) $(RELEASE_EQ_DIR)/in/released.v
	cp $(NETLIST) $(RELEASE_EQ_DIR)/in/rebuilt.v
	real=$$(realpath $(RELEASE_EQ_DIR)) && cd $$real && \
	{ echo "input_paths: ['in/released.v', 'in/rebuilt.v']"; \
	  echo "verilog_design1_top: 'rae'"; \
	  echo "verilog_design2_top: 'rae'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "clock: [clk, hclk]"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  echo "threads: $(FLOW_CORES)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > job.yaml && \
	{ eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 15 run.log; echo "eqcheck_release: exit $$status"; test $$status -eq 0; }
	touch $@

eqcheck_release: $(RELEASE_EQ_DIR)/pass

# early sign-off: constraints and taps on the placed DEF
EARLY_DIR = $(FLOW_DIR)/early

$(STAMPS)/early.stamp: FORCE $(PLACED_DEF) $(LONG_LIFE) $(MACRO_VIEW)
	$(STAMP) $@ $(PLACED_DEF) $(MACRO_VIEW) $(wildcard $(RAE_ROOT)/signoff/*.toml) $(RAE_ROOT)/$(DESIGN_FILE) $(FLOW_SDC) \
	  $(wildcard $(LONG_LIFE_DIR)/*.sdc) $(SIGNOFF_HELPER) --var 'SIGNOFF_CONFIG=$(SIGNOFF_CONFIG)' \
	  --var 'signoff=$(call version,signoff)'

$(EARLY_DIR)/pass: $(STAMPS)/early.stamp
	rm -f $@
	cd $(RAE_ROOT) && signoff run $(SIGNOFF_CONFIG) -j $(FLOW_CORES) --early $(PLACED_DEF) --out $(EARLY_DIR)
	touch $@

early: $(EARLY_DIR)/pass

# picture of the placement
PICTURE = $(FLOW_DIR)/rae_placed.png

$(STAMPS)/picture.stamp: FORCE $(PLACED_DEF)
	$(STAMP) $@ $(PLACED_DEF) $(RAE_ROOT)/scripts/layout_picture.py $(LEFS)

$(PICTURE): $(STAMPS)/picture.stamp
	klayout -zz -r $(RAE_ROOT)/scripts/layout_picture.py -rd def_file=$(PLACED_DEF) \
	  -rd lefs=$(subst $() ,$(comma),$(LEFS)) -rd out=$@ -rd width=800

picture: $(PICTURE)

# CI: every step in turn, each timed, stopping at the first that fails
CI_STEPS = synth floorplan check_supply place check_constraints check_floorplan eqcheck early
CI_TIMES = $(FLOW_DIR)/ci_flow.times

ci_flow:
	mkdir -p $(FLOW_DIR)
	rm -f $(CI_TIMES)
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) -f $(FLOW_MK) RAE_ROOT=$(RAE_ROOT) BUILD=$(BUILD) LANES=$(LANES) FLOW_VARIANT=$(FLOW_VARIANT) $$step \
	    || { echo "ci_flow: $$step failed"; exit 1; }; \
	  echo "$$step $$(( $$(date +%s) - start )) s" >> $(CI_TIMES); \
	done
	cat $(CI_TIMES)

flow_clean:
	rm -rf $(FLOW_DIR)

# the slowest clock transitions of the final layout, with nets, drivers and loads, in func_aged at SS
CLOCK_SLEW_REPORT = $(REPORTS)/6_final_clock_slew.rpt

$(CLOCK_SLEW_REPORT): $(FINAL_DEF) $(RAE_ROOT)/flow/report_clock_slew.tcl
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(RAE_ROOT)/flow/report_clock_slew.tcl RUN_LOG_NAME_STEM=6_clock_slew \
	  SIGNOFF_MODE=func_aged CORNERS=slow CLOCK_SLEW_REPORT=$(abspath $@) > /dev/null \
	  || { tail -n 20 $(LOGS)/6_clock_slew.log; exit 1; }

clock_slew: $(CLOCK_SLEW_REPORT)
	head -n 8 $(CLOCK_SLEW_REPORT)
