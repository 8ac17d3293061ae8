# Synthesis (gatesyn), floorplan and placement (laypnr under OpenROAD-flow-scripts) and the early sign-off
# of rae. Include from the top Makefile, or run `make -f tools/flow.mk TARGET` from the project root.

RAE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(RAE_ROOT)/build
LANES ?= 4
FLOW_VARIANT ?= lanes$(LANES)
FLOW_DIR ?= $(BUILD)/flow/$(FLOW_VARIANT)
FLOW_CORES ?= 8
FLOW_ARGS ?=
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG ?= signoff/rae.toml

# RTL: a given file list, else design.json's list, else the package first and every other file of rtl/
FILE_LIST ?=
RTL_LIST = $(if $(FILE_LIST),$(abspath $(FILE_LIST)),$(FLOW_DIR)/rtl.f)
RTL_FILES := $(RAE_ROOT)/rtl/rae_pkg.sv $(filter-out $(RAE_ROOT)/rtl/rae_pkg.sv,$(wildcard $(RAE_ROOT)/rtl/*.sv))

SYNTH_DIR = $(FLOW_DIR)/synth
NETLIST = $(SYNTH_DIR)/rae.v
FLOORPLAN_DIR = $(FLOW_DIR)/floorplan
LONG_LIFE = $(BUILD)/longlife/func_aged.sdc
RESULTS = $(FLOW_DIR)/results/asap7/rae/base
PLACED_DEF = $(FLOW_DIR)/rae_placed.def

SYNTH_VT ?= LVT
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL*
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*
SLOW_LIBS = $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
              OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz, \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))

ORFS = cd $(RAE_ROOT) && $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(RAE_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=base \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_CORES) \
	RAE_ROOT=$(RAE_ROOT) RAE_NETLIST=$(NETLIST) RAE_FLOORPLAN=$(FLOORPLAN_DIR) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place early check_floorplan flow_clean

# long-life SDC settings from the kit
$(LONG_LIFE): $(RAE_ROOT)/scripts/longlife.py
	python3 $(RAE_ROOT)/scripts/longlife.py $(addprefix --lib ,$(SLOW_LIBS)) \
	  --macro-lib-dir $(PLATFORM_DIR)/lib --macro fakeregfile_128x64 --out $(BUILD)/longlife

# synthesis
$(FLOW_DIR)/rtl.f: $(RTL_FILES) $(wildcard $(RAE_ROOT)/design.json)
	mkdir -p $(dir $@)
	if [ -f $(RAE_ROOT)/design.json ]; then \
	  python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(RAE_ROOT)/design.json > $@; \
	else \
	  printf '%s\n' $(RTL_FILES) > $@; \
	fi

$(NETLIST): $(RTL_LIST) $(LONG_LIFE) $(RAE_ROOT)/tools/synth.tcl $(RAE_ROOT)/constraints/rae.sdc
	mkdir -p $(SYNTH_DIR)
	cd $(RAE_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT="$(SYNTH_VT)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SDC_FILE=constraints/rae.sdc NUM_CORES=$(FLOW_CORES) \
	  gatesyn tools/synth.tcl $(SYNTH_DIR) $(LANES) $(RTL_LIST) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E '^(cells|registers|area|wns|tns) ' $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# floorplan: outline, macros and pin sides first, then the flow's floorplan steps
$(FLOORPLAN_DIR)/floorplan.mk: $(NETLIST) $(RAE_ROOT)/flow/floorplan.py
	python3 $(RAE_ROOT)/flow/floorplan.py --netlist $(NETLIST) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --out $(FLOORPLAN_DIR)

# The flow's make sees neither a new netlist nor changed settings, so its results start afresh
# whenever an input changes.
FLOW_INPUTS = $(NETLIST) $(RAE_ROOT)/constraints/rae.sdc $(LONG_LIFE) $(FLOORPLAN_DIR)/floorplan.mk \
	$(RAE_ROOT)/flow/config.mk $(wildcard $(RAE_ROOT)/flow/*.tcl)

$(RESULTS)/inputs.stamp: $(FLOW_INPUTS)
	rm -rf $(RESULTS)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(RAE_ROOT)/constraints/rae.sdc $(RESULTS)/1_2_yosys.sdc
	touch $@

floorplan: $(RESULTS)/inputs.stamp
	$(ORFS) floorplan

# placement: global placement with its timing report at the slow corner, then repair and legalization
place: floorplan
	$(ORFS) $(RESULTS)/3_5_place_dp.odb
	cp $(RESULTS)/3_5_place_dp.def $(PLACED_DEF)
	cat $(FLOW_DIR)/reports/asap7/rae/base/3_3_place_gp_timing.rpt \
	  $(FLOW_DIR)/reports/asap7/rae/base/3_5_place_dp_timing.rpt

check_floorplan: place
	python3 $(RAE_ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) --config $(RAE_ROOT)/flow/config.mk \
	  $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64, \
	    --lef $(PLATFORM_DIR)/lef/$(lef).lef)

early: place
	cd $(RAE_ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

flow_clean:
	rm -rf $(FLOW_DIR)
