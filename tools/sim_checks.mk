# Simulation checks with poppy: four-state reset of the RTL and scan shift through the placed netlist.
# Include after tools/flow.mk, or run `make -f tools/sim_checks.mk TARGET` from the project root.

ifndef FLOW_MK
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

SIM_THREADS ?= 4
POPPY = poppy sim --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(RAE_DEFINE)

.PHONY: fourstate scan_shift gate_idle response_hold

# four-state reset: the design file's RTL, or the list in FOURSTATE_RTL, from an all-X start
FOURSTATE_DIR ?= $(LEVEL_BUILD)/fourstate
FOURSTATE_RTL ?=
FOURSTATE_MODELS = models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_L.v

fourstate:
	mkdir -p $(FOURSTATE_DIR)
	rm -f $(FOURSTATE_DIR)/run.log
	cd $(RAE_ROOT) && { \
	  if [ -n "$(FOURSTATE_RTL)" ]; then cat $(abspath $(FOURSTATE_RTL)); \
	  else python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE); fi; \
	  printf '%s\n' $(FOURSTATE_MODELS) tests/fourstate/rae_fourstate_tb.sv; } > $(FOURSTATE_DIR)/files.f
	cd $(RAE_ROOT) && { $(POPPY) -f $(FOURSTATE_DIR)/files.f --top rae_fourstate_tb --timescale 1ns/1ps \
	  > $(FOURSTATE_DIR)/run.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ERROR|fourstate)' $(FOURSTATE_DIR)/run.log | head -n 30; \
	  test $$status -eq 0 && grep -q '^fourstate: pass' $(FOURSTATE_DIR)/run.log; }

# Scan shift on the stitched netlist. The kit's models carry the RVT suffix, so they are copied with
# the suffixes of the netlist's cells (L, SL). The stitch lines of the placement log give the expected
# lengths; the netlist is traced against them and both findings fail the target.
SCAN_DIR ?= $(LEVEL_BUILD)/scan
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_LOG ?= $(LOGS)/3_1_place_gp_skip_io.log
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_GROUPS = AO INVBUF OA SEQ SIMPLE
CELL_FLAVOURS = L SL

scan_shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)/cells
	rm -f $(SCAN_DIR)/chains.rpt $(SCAN_DIR)/chains.svh $(SCAN_DIR)/run.log
	for flavour in $(CELL_FLAVOURS); do \
	  for group in $(CELL_GROUPS); do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODEL_DIR)/asap7sc7p5t_$${group}_RVT_*.v \
	      > $(SCAN_DIR)/cells/$${group}_$$flavour.v || exit 1; \
	  done; \
	done
	{ ls $(SCAN_DIR)/cells/*.v; printf '%s\n' $(RAE_ROOT)/models/fakeregfile_128x64.v $(abspath $(SCAN_NETLIST)) \
	  $(RAE_ROOT)/tests/scan/rae_scan_tb.sv; } > $(SCAN_DIR)/files.f
	status=0; \
	python3 $(RAE_ROOT)/scripts/scan_chains.py --netlist $(SCAN_NETLIST) --log $(SCAN_LOG) \
	  --report $(SCAN_DIR)/chains.rpt --include $(SCAN_DIR)/chains.svh > /dev/null || status=1; \
	test -s $(SCAN_DIR)/chains.svh || exit 1; \
	cat $(SCAN_DIR)/chains.rpt; \
	$(POPPY) -f $(SCAN_DIR)/files.f +incdir+$(SCAN_DIR) --top rae_scan_tb -nospecify --timescale 1ns/10ps \
	  > $(SCAN_DIR)/run.log 2>&1 || status=1; \
	grep -E '^(FAIL|ERROR|chain [0-9]+:)' $(SCAN_DIR)/run.log | head -n 40; \
	test $$(grep -c '^chain [0-9]*:.* 0 wrong, 0 known' $(SCAN_DIR)/run.log) -eq 8 || status=1; \
	test $$status -eq 0

# file list of a harness around the bench: the RTL of the design file or of list $(1), the models, the
# bench and harness $(2), written to $(3)
bench_list = cd $(RAE_ROOT) && { \
	  if [ -n "$(1)" ]; then cat $(abspath $(1)); \
	  else python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE); fi; \
	  printf '%s\n' $(FOURSTATE_MODELS); \
	  python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_FILE); \
	  echo $(2); } > $(3)

# Coarse clock gates close in the bench's quiet windows: the bench runs inside tests/gates/rae_gates_top.sv,
# which probes every rae_icg instance. GATE_RTL replaces the design file's RTL list (a mutant's copy, say).
GATE_DIR ?= $(LEVEL_BUILD)/gates
GATE_RTL ?=
GATE_RUNS = workload:1 reset_core:3

gate_idle:
	mkdir -p $(GATE_DIR)
	rm -f $(GATE_DIR)/*.log
	$(call bench_list,$(GATE_RTL),tests/gates/rae_gates_top.sv,$(GATE_DIR)/files.f)
	cd $(RAE_ROOT) && status=0; \
	for run in $(GATE_RUNS); do \
	  test=$${run%%:*}; windows=$${run##*:}; \
	  $(POPPY) -f $(GATE_DIR)/files.f --top rae_gates_top --timescale 1ns/1ps +test=$$test +gate_windows=$$windows \
	    > $(GATE_DIR)/$$test.log 2>&1 || status=1; \
	  grep -E '^(GATES|ERROR)' $(GATE_DIR)/$$test.log | head -n 20; \
	  grep -q '^GATES PASS' $(GATE_DIR)/$$test.log || status=1; \
	  grep -q '^BENCH PASS' $(GATE_DIR)/$$test.log || status=1; \
	done; \
	test $$status -eq 0

# Held data of the control port: the bench runs inside tests/response/rae_response_top.sv, whose probe in
# rae_ahb fails a response register that is not loaded on its acknowledge's edge or changes before the
# hclk side has read it. Each run names the fewest acknowledges that it must see taken. RESPONSE_RTL
# replaces the design file's RTL list.
RESPONSE_DIR ?= $(LEVEL_BUILD)/response
RESPONSE_RTL ?=
RESPONSE_RUNS = ahb:80 firmware:150 reset_core:200 reset_fabric:100

response_hold:
	mkdir -p $(RESPONSE_DIR)
	rm -f $(RESPONSE_DIR)/*.log
	$(call bench_list,$(RESPONSE_RTL),tests/response/rae_response_top.sv,$(RESPONSE_DIR)/files.f)
	cd $(RAE_ROOT) && status=0; \
	for run in $(RESPONSE_RUNS); do \
	  test=$${run%%:*}; responses=$${run##*:}; \
	  $(POPPY) -f $(RESPONSE_DIR)/files.f --top rae_response_top --timescale 1ns/1ps +test=$$test +responses=$$responses \
	    > $(RESPONSE_DIR)/$$test.log 2>&1 || status=1; \
	  grep '^ERROR' $(RESPONSE_DIR)/$$test.log | head -n 4; \
	  grep -E '^RESPONSE' $(RESPONSE_DIR)/$$test.log; \
	  grep -q '^RESPONSE PASS' $(RESPONSE_DIR)/$$test.log || status=1; \
	  grep -q '^BENCH PASS' $(RESPONSE_DIR)/$$test.log || status=1; \
	done; \
	test $$status -eq 0
