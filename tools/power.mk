# Idle against full-load power of the routed rae: the workload bench on the routed netlist in poppy's
# Verilator build, an activity dump of each window, and power at the typical corner in laypnr.
# Include after tools/flow.mk, or run `make -f tools/power.mk idle_power` from the project root.

ifndef FLOW_MK
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

POWER_DIR ?= $(LEVEL_BUILD)/power
POWER_STAMPS = $(POWER_DIR)/stamps
POWER_NETLIST ?= $(RESULTS)/6_final.v
# the package that the bench reads its table depths from: the ECO level's patched copy
POWER_PKG ?= rtl/rae_pkg.sv
POWER_SPEF ?= $(RESULTS)/6_final.spef
POWER_ODB ?= $(RESULTS)/6_final.odb
POWER_FULL_WINDOW ?= 4000 8000
POWER_LIMIT ?= 15
POWER_SEED ?= 1
POWER_THREADS ?= 4

# The SPEF beside the netlist, else the routed database, whose wires the power step then extracts.
POWER_PARASITICS = $(if $(wildcard $(POWER_SPEF)),$(POWER_SPEF),$(POWER_ODB))

.PHONY: idle_power power_sim power_workload power_dumps power_reports

# kit cell models with the suffixes of the netlist, the project's model standing in for ICGx1 (L)
POWER_CELLS = $(POWER_DIR)/cells
POWER_CELL_SOURCES = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

$(POWER_STAMPS)/cells.stamp: FORCE
	$(STAMP) $@ $(POWER_CELL_SOURCES)

$(POWER_CELLS)/cells.f: $(POWER_STAMPS)/cells.stamp
	rm -rf $(POWER_CELLS)
	mkdir -p $(POWER_CELLS)
	for flavour in L SL; do \
	  for group in AO INVBUF OA SEQ SIMPLE; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$${group}_RVT_*.v \
	      > $(POWER_CELLS)/$${group}_$$flavour.v || exit 1; \
	  done; \
	done
	awk '/^module ICGx1_ASAP7_75t_L /{skip = 1} !skip {print} skip && /^endmodule/{skip = 0}' \
	  $(POWER_CELLS)/SEQ_L.v > $(POWER_CELLS)/SEQ_L.v.new
	mv $(POWER_CELLS)/SEQ_L.v.new $(POWER_CELLS)/SEQ_L.v
	ls $(POWER_CELLS)/*.v > $@

# gate-level build of the harness around the bench
# The simulator's $dumpvars ignores its scope, so --trace-depth 3 ends the dump at the nets of rae itself
# (the harness, the bench and rae), and --trace-underscore keeps the netlist's nets named _NNNNN_.
POWER_SIM = $(POWER_DIR)/sim/Vrae_power_top
POWER_FILES = $(POWER_DIR)/files.f
POWER_VERILATE = poppy verilate --binary --timing --top-module rae_power_top --timescale 1ns/1ps $(RAE_DEFINE) \
	--x-initial unique --x-assign unique --trace-vcd --trace-underscore --trace-depth 3 \
	-Wno-fatal -Wno-lint -Wno-style -j $(POWER_THREADS)

$(POWER_FILES): FORCE $(POWER_CELLS)/cells.f
	cd $(RAE_ROOT) && { \
	  echo $(POWER_PKG); \
	  python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_FILE); \
	  cat $(POWER_CELLS)/cells.f; \
	  printf '%s\n' models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_L.v $(abspath $(POWER_NETLIST)) \
	    tests/power/rae_power_top.sv; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(POWER_STAMPS)/sim.stamp: FORCE $(POWER_FILES)
	$(STAMP) $@ --list $(POWER_FILES) --var 'POWER_VERILATE=$(POWER_VERILATE)' --var 'poppy=$(call version,poppy)'

$(POWER_SIM): $(POWER_STAMPS)/sim.stamp
	rm -rf $(POWER_DIR)/sim
	mkdir -p $(POWER_DIR)/sim
	cd $(RAE_ROOT) && $(POWER_VERILATE) -Mdir $(POWER_DIR)/sim -f $(POWER_FILES) > $(POWER_DIR)/verilate.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/verilate.log; exit 1)

power_sim: $(POWER_SIM)

# The workload run gives the bench's figures and idle window. The dump runs stop at the end of
# their window.
POWER_RUN = +test=workload +verilator+seed+$(POWER_SEED) +verilator+rand+reset+2
POWER_WORKLOAD = $(POWER_DIR)/workload.log
figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(1)" {print $$3}' $(POWER_WORKLOAD))

$(POWER_STAMPS)/run.stamp: FORCE
	$(STAMP) $@ --var 'POWER_RUN=$(POWER_RUN)'

$(POWER_STAMPS)/full_window.stamp: FORCE
	$(STAMP) $@ --var 'POWER_FULL_WINDOW=$(POWER_FULL_WINDOW)'

$(POWER_WORKLOAD): $(POWER_SIM) $(POWER_STAMPS)/run.stamp
	rm -f $@
	cd $(RAE_ROOT) && $(POWER_SIM) $(POWER_RUN) > $@.new 2>&1; \
	  grep -q '^BENCH PASS' $@.new || { tail -20 $@.new; exit 1; }
	mv $@.new $@

power_workload: $(POWER_WORKLOAD)
	grep '^FIGURE' $(POWER_WORKLOAD)

$(POWER_DIR)/full.vcd: $(POWER_SIM) $(POWER_STAMPS)/run.stamp $(POWER_STAMPS)/full_window.stamp
	rm -f $@
	cd $(RAE_ROOT) && $(POWER_SIM) $(POWER_RUN) +power_start_ns=$(word 1,$(POWER_FULL_WINDOW)) \
	  +power_end_ns=$(word 2,$(POWER_FULL_WINDOW)) +power_dump=$@.new > $(POWER_DIR)/full.log 2>&1; \
	  grep '^POWER window' $(POWER_DIR)/full.log || { tail -20 $(POWER_DIR)/full.log; exit 1; }
	mv $@.new $@

$(POWER_DIR)/idle.vcd: $(POWER_WORKLOAD)
	rm -f $@
	start=$(call figure,idle_start_ns); end=$(call figure,idle_end_ns); \
	test -n "$$start" && test -n "$$end" || { echo "no idle window in $(POWER_WORKLOAD)"; exit 1; }; \
	cd $(RAE_ROOT) && $(POWER_SIM) $(POWER_RUN) +power_start_ns=$$start +power_end_ns=$$end \
	  +power_dump=$@.new > $(POWER_DIR)/idle.log 2>&1; \
	  grep '^POWER window' $(POWER_DIR)/idle.log || { tail -20 $(POWER_DIR)/idle.log; exit 1; }
	mv $@.new $@

power_dumps: $(POWER_DIR)/full.vcd $(POWER_DIR)/idle.vcd

# power of each window at TT, mode func
tt_libs = $(foreach group,AO_$(1)_TT_nldm_211120.lib.gz INVBUF_$(1)_TT_nldm_220122.lib.gz \
            OA_$(1)_TT_nldm_211120.lib.gz SEQ_$(1)_TT_nldm_220123.lib SIMPLE_$(1)_TT_nldm_211120.lib.gz, \
            $(LIB_DIR)/asap7sc7p5t_$(group))
POWER_LIBS = $(call tt_libs,LVT) $(call tt_libs,SLVT) $(MACRO_LIB)
POWER_TCL = $(RAE_ROOT)/flow/report_power_window.tcl
POWER_STEP = cd $(RAE_ROOT) && SIGNOFF_MODE=func POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(POWER_NETLIST) \
	POWER_PARASITICS=$(POWER_PARASITICS) POWER_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	POWER_SDC=$(FLOW_SDC) POWER_SCOPE=rae_power_top/rae_tb/dut

$(POWER_STAMPS)/power.stamp: FORCE $(LONG_LIFE)
	$(STAMP) $@ $(POWER_NETLIST) $(POWER_PARASITICS) $(POWER_LIBS) $(FLOW_SDC) $(LONG_LIFE_DIR)/func.sdc \
	  $(SIGNOFF_HELPER) $(POWER_TCL) --var 'laypnr=$(call version,laypnr)'

$(POWER_DIR)/power_full.rpt: $(POWER_DIR)/full.vcd $(POWER_STAMPS)/power.stamp
	rm -f $@
	$(POWER_STEP) POWER_VCD=$< POWER_WINDOW_NS="$(POWER_FULL_WINDOW)" POWER_REPORT=$@.new \
	  laypnr -exit $(POWER_TCL) > $(POWER_DIR)/power_full.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/power_full.log; exit 1)
	mv $@.new $@

$(POWER_DIR)/power_idle.rpt: $(POWER_DIR)/idle.vcd $(POWER_STAMPS)/power.stamp
	rm -f $@
	$(POWER_STEP) POWER_VCD=$< POWER_WINDOW_NS="$(call figure,idle_start_ns) $(call figure,idle_end_ns)" \
	  POWER_REPORT=$@.new laypnr -exit $(POWER_TCL) > $(POWER_DIR)/power_idle.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/power_idle.log; exit 1)
	mv $@.new $@

power_reports: $(POWER_DIR)/power_full.rpt $(POWER_DIR)/power_idle.rpt

# idle share of full load, standard cells only
idle_power: $(POWER_DIR)/power_full.rpt $(POWER_DIR)/power_idle.rpt
	python3 $(RAE_ROOT)/scripts/idle_power.py --full $(POWER_DIR)/power_full.rpt --idle $(POWER_DIR)/power_idle.rpt \
	  --limit $(POWER_LIMIT) --figures $(POWER_WORKLOAD) --full-log $(POWER_DIR)/full.log \
	  --idle-log $(POWER_DIR)/idle.log --report $(POWER_DIR)/idle_power.rpt
