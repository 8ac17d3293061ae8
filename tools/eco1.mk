# Functional ECO of rae (rae_eco1), included by tools/flow.mk when ECO = eco1: the patched copy is
# synthesised by gatesyn as rae is (synth), compared with rae's synthesis (scripts/eco_edits.py),
# its edits are proved by eqcheck on the released netlist, and laypnr applies them to rae's routed
# database (flow/eco1.tcl), whose result takes the place of the final stage's input. rae's own
# stages run by their rules in their own folder and are only read.

RELEASED_FLOW = $(BUILD)/flow/lanes2
RELEASED_RESULTS = $(RELEASED_FLOW)/results/asap7/rae/base
RELEASED_NETLIST = $(RELEASED_FLOW)/synth/rae.v
RELEASED_ODB = $(RELEASED_RESULTS)/6_1_fill.odb
RELEASED_DEF = $(RELEASED_FLOW)/rae_final.def
EDITS_DIR = $(FLOW_DIR)/edits
ECO1_EDITS = $(EDITS_DIR)/eco1_edits.tcl
ECO1_EDITED = $(EDITS_DIR)/edited.v
ECO1_SCAN_LOG = $(LOGS)/5_4_eco1_scan.log
EDIT_LEFS = $(addprefix $(LEF_DIR)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

.PHONY: eco_copy released_layout eco1_edits eco1_eqcheck_edits

# the patched copy, written again whenever rtl/, tb/ or eco/ change
eco_copy:
	cd $(RAE_ROOT) && $(MAKE) --no-print-directory eco_src

$(FILE_LIST): eco_copy

# rae's layout to its final stage, by rae's rules
released_layout:
	$(MAKE) -f $(FLOW_MK) RAE_ROOT=$(RAE_ROOT) BUILD=$(BUILD) LANES=2 ECO= FLOW_VARIANT=lanes2 \
	  FLOW_CORES=$(FLOW_CORES) final

# changed endpoints and the edits
$(EDITS_DIR)/edits.stamp: FORCE $(NETLIST) released_layout
	mkdir -p $(EDITS_DIR)
	$(STAMP) $@ $(RELEASED_NETLIST) $(NETLIST) $(RAE_ROOT)/scripts/eco_edits.py $(RAE_ROOT)/scripts/eco_netlist.py \
	  $(RELEASED_RESULTS)/6_final.v $(RAE_ROOT)/flow/eco1_exact.txt $(EDIT_LEFS) $(SLOW_LIBS) --var 'ECO1_EDIT_ARGS=$(ECO1_EDIT_ARGS)'

# scan_en only moves scan flops and gate test pins, which the edits leave to the layout; scan_mode
# stays free, since it selects the resets in test mode
ECO1_EDIT_ARGS = --held scan_en

$(ECO1_EDITS) $(ECO1_EDITED) &: $(EDITS_DIR)/edits.stamp
	python3 $(RAE_ROOT)/scripts/eco_edits.py --released $(RELEASED_NETLIST) --patched $(NETLIST) \
	  $(addprefix --lef ,$(EDIT_LEFS)) $(addprefix --lib ,$(SLOW_LIBS)) $(ECO1_EDIT_ARGS) \
	  --layout $(RELEASED_RESULTS)/6_final.v --exact $(RAE_ROOT)/flow/eco1_exact.txt \
	  --edits $(ECO1_EDITS) --report $(EDITS_DIR)/endpoints.rpt --edited $(ECO1_EDITED)

eco1_edits: $(ECO1_EDITS)
	head -n 11 $(EDITS_DIR)/endpoints.rpt

# the edits applied to rae's synthesis, proved equal to the patched synthesis register by register
EDITS_EQ_DIR = $(FLOW_DIR)/eqcheck_edits

$(EDITS_EQ_DIR)/eqcheck.stamp: FORCE $(ECO1_EDITED) $(NETLIST)
	mkdir -p $(EDITS_EQ_DIR)
	$(STAMP) $@ $(ECO1_EDITED) $(NETLIST) $(EQ_LIBS) --var EQ_BUDGET=$(EQ_BUDGET) \
	  --var 'eqcheck=$(call version,eqcheck)'

$(EDITS_EQ_DIR)/pass: $(EDITS_EQ_DIR)/eqcheck.stamp
	rm -rf $@ $(EDITS_EQ_DIR)/in
	mkdir -p $(EDITS_EQ_DIR)/in
	cp $(NETLIST) $(EDITS_EQ_DIR)/in/patched.v
	cp $(ECO1_EDITED) $(EDITS_EQ_DIR)/in/edited.v
	real=$$(realpath $(EDITS_EQ_DIR)) && cd $$real && \
	{ echo "input_paths: ['in/patched.v', 'in/edited.v']"; \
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
	  tail -n 15 run.log; echo "eco1_eqcheck_edits: exit $$status"; test $$status -eq 0; }
	touch $@

eco1_eqcheck_edits: $(EDITS_EQ_DIR)/pass

# The ECO stage on rae's routed database. rae's final DEF must come out of it unchanged.
ECO1_SETTINGS = $(addprefix $(RAE_ROOT)/flow/,eco1.tcl clock_nets.tcl wire_rc.tcl global_route_layers.tcl)

$(STAMPS)/eco1.stamp: FORCE $(ECO1_EDITS) released_layout
	mkdir -p $(STAMPS)
	$(STAMP) $@ $(RELEASED_ODB) $(RELEASED_RESULTS)/6_1_fill.sdc $(ECO1_EDITS) $(ECO1_SETTINGS) \
	  $(LAYOUT_SETTINGS) --var 'ECO1_RESIZE=$(ECO1_RESIZE)' --var ECO1_DENSITY=$(ECO1_DENSITY)

ECO1_RESIZE ?=
# new cells are spread up to about the routed block's utilization
ECO1_DENSITY ?= 0.72

$(ECO_ODB) $(ECO_DEF) &: $(STAMPS)/eco1.stamp
	rm -f $(ECO_ODB) $(ECO_DEF) $(ECO_REPORT) $(RESULTS)/6_1_fill.sdc $(REPORTS)/5_4_eco_drc.rpt $(ECO1_SCAN_LOG)
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	md5sum $(RELEASED_DEF) > $(FLOW_DIR)/released_def.md5
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(RAE_ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_4_eco1 \
	  ECO1_ODB_IN=$(abspath $(RELEASED_ODB)) ECO1_SDC=$(abspath $(RELEASED_RESULTS)/6_1_fill.sdc) \
	  ECO1_EDITS=$(abspath $(ECO1_EDITS)) ECO1_ODB_OUT=$(abspath $(ECO_ODB)) ECO1_DEF_OUT=$(abspath $(ECO_DEF)) \
	  ECO1_REPORT=$(abspath $(ECO_REPORT)) ECO1_DRC_OUT=$(abspath $(REPORTS)/5_4_eco_drc.rpt) \
	  ECO1_SCAN_LOG=$(abspath $(ECO1_SCAN_LOG)) ECO1_RESIZE='$(ECO1_RESIZE)' ECO1_DENSITY=$(ECO1_DENSITY) \
	  > /dev/null || { tail -n 30 $(LOGS)/5_4_eco1.log; exit 1; }
	md5sum --check --quiet $(FLOW_DIR)/released_def.md5
	test -s $(ECO_ODB) && test -s $(ECO_DEF)
	cp $(RELEASED_RESULTS)/6_1_fill.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RELEASED_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	head -n 4 $(ECO_REPORT)
