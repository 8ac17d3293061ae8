# Functional ECO of release 1.0's routed database for rae_eco1, kept for reference and no longer part
# of the build: the level is now laid out on its own (tools/flow.mk, ECO = eco1). It ran when
# tools/flow.mk included it, up to commit 0431e15. There, the patched copy is synthesised by gatesyn as
# rae is (synth), compared with rae's synthesis (scripts/eco_edits.py), its edits are proved by eqcheck
# on the released netlist, and laypnr applies them to rae's routed database (flow/eco1.tcl), whose
# result takes the place of the final stage's input. rae's own stages run by their rules in their own
# folder and are only read.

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
	head -n 12 $(EDITS_DIR)/endpoints.rpt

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

ECO1_STAGE_ODB = $(RESULTS)/5_4_eco1.odb
ECO1_STAGE_DEF = $(RESULTS)/5_4_eco1.def

$(ECO1_STAGE_ODB) $(ECO1_STAGE_DEF) &: $(STAMPS)/eco1.stamp
	rm -f $(ECO1_STAGE_ODB) $(ECO1_STAGE_DEF) $(ECO_REPORT) $(RESULTS)/6_1_fill.sdc $(REPORTS)/5_4_eco_drc.rpt \
	  $(ECO1_SCAN_LOG)
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	md5sum $(RELEASED_DEF) > $(FLOW_DIR)/released_def.md5
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(RAE_ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_4_eco1 \
	  ECO1_ODB_IN=$(abspath $(RELEASED_ODB)) ECO1_SDC=$(abspath $(RELEASED_RESULTS)/6_1_fill.sdc) \
	  ECO1_EDITS=$(abspath $(ECO1_EDITS)) ECO1_ODB_OUT=$(abspath $(ECO1_STAGE_ODB)) \
	  ECO1_DEF_OUT=$(abspath $(ECO1_STAGE_DEF)) \
	  ECO1_REPORT=$(abspath $(ECO_REPORT)) ECO1_DRC_OUT=$(abspath $(REPORTS)/5_4_eco_drc.rpt) \
	  ECO1_SCAN_LOG=$(abspath $(ECO1_SCAN_LOG)) ECO1_RESIZE='$(ECO1_RESIZE)' ECO1_DENSITY=$(ECO1_DENSITY) \
	  > /dev/null || { tail -n 30 $(LOGS)/5_4_eco1.log; exit 1; }
	md5sum --check --quiet $(FLOW_DIR)/released_def.md5
	test -s $(ECO1_STAGE_ODB) && test -s $(ECO1_STAGE_DEF)
	head -n 4 $(ECO_REPORT)

# The fix rounds on the ECO's routed database, repaired on extracted wires (flow/eco1_fix.tcl), give the
# final stage's input.
ECO1_FIX_REPORT = $(REPORTS)/5_5_eco1_fix.rpt

$(STAMPS)/eco1_fix.stamp: FORCE $(ECO1_STAGE_ODB)
	$(STAMP) $@ $(ECO1_STAGE_ODB) $(ECO_REPORT) $(RAE_ROOT)/flow/eco1_fix.tcl $(RAE_ROOT)/flow/clock_nets.tcl \
	  $(RAE_ROOT)/flow/global_route_layers.tcl $(LAYOUT_SETTINGS) --var ECO1_FIX_HOLD_MARGIN=$(ECO1_FIX_HOLD_MARGIN) \
	  --var ECO1_FIX_ROUNDS=$(ECO1_FIX_ROUNDS)

# hold margin on extracted wires: sign-off's hold came out within 1 ps of the flow's extraction
ECO1_FIX_HOLD_MARGIN ?= 4
# the most fix rounds
ECO1_FIX_ROUNDS ?= 3

$(ECO_ODB) $(ECO_DEF) &: $(STAMPS)/eco1_fix.stamp
	rm -f $(ECO_ODB) $(ECO_DEF) $(ECO1_FIX_REPORT) $(RESULTS)/6_1_fill.sdc $(REPORTS)/5_5_eco1_fix_drc.rpt
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(RAE_ROOT)/flow/eco1_fix.tcl RUN_LOG_NAME_STEM=5_5_eco1_fix \
	  ECO1_FIX_ODB_IN=$(abspath $(ECO1_STAGE_ODB)) ECO1_SDC=$(abspath $(RELEASED_RESULTS)/6_1_fill.sdc) \
	  ECO1_FIX_NEW=$(abspath $(ECO_REPORT)) ECO1_FIX_ODB_OUT=$(abspath $(ECO_ODB)) \
	  ECO1_FIX_DEF_OUT=$(abspath $(ECO_DEF)) ECO1_FIX_REPORT=$(abspath $(ECO1_FIX_REPORT)) \
	  ECO1_FIX_DRC_OUT=$(abspath $(REPORTS)/5_5_eco1_fix_drc.rpt) ECO1_FIX_HOLD_MARGIN=$(ECO1_FIX_HOLD_MARGIN) \
	  ECO1_FIX_ROUNDS=$(ECO1_FIX_ROUNDS) \
	  > /dev/null || { tail -n 30 $(LOGS)/5_5_eco1_fix.log; exit 1; }
	md5sum --check --quiet $(FLOW_DIR)/released_def.md5
	test -s $(ECO_ODB) && test -s $(ECO_DEF)
	cp $(RELEASED_RESULTS)/6_1_fill.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RELEASED_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	head -n 2 $(ECO1_FIX_REPORT)

# Sign-off steps that differ at the ECO level. The ECO has no placement stage of its own, so the floorplan
# and scan checks read its routed DEF, whose utilization without fill and decap is bounded by the
# placement density of the new cells.
ECO1_FINAL_DEF = $(FLOW_DIR)/rae_final.def
FLOORPLAN_CHECK_DEF = $(ECO1_FINAL_DEF)
FLOORPLAN_CHECK_ARGS = --routed-max $(ECO1_DENSITY)
SCAN_FINAL_LOG = $(ECO1_SCAN_LOG)
POWER_PKG = $(LEVEL_BUILD)/src/rtl/rae_pkg.sv
CENSUS_STAGES = $(call census_in,$(RELEASED_RESULTS),synthesis:1_synth floorplan:2_1_floorplan \
	taps:2_3_floorplan_tapcell scan_stitch:3_1_place_gp_skip_io global_placement:3_3_place_gp \
	design_repair:3_4_place_resized clock_tree:4_1_cts global_route:5_1_grt released_final:6_final) \
	eco:$(RESULTS)/5_4_eco1 fix_round:$(RESULTS)/6_1_fill final:$(RESULTS)/6_final

# The chain check must fail on a copy of the ECO's DEF whose chain 0 has lost 200 flops to chain 1.
check_floorplan_unbalanced: $(ECO1_FINAL_DEF)
	python3 $(RAE_ROOT)/tests/faults/unbalance_chains.py --def $(ECO1_FINAL_DEF) $(FLOORPLAN_LEFS) --flops 200 \
	  --out $(FLOW_DIR)/unbalanced.def
	python3 $(RAE_ROOT)/scripts/check_floorplan.py --def $(FLOW_DIR)/unbalanced.def --config $(RAE_ROOT)/flow/config.mk \
	  $(FLOORPLAN_LEFS) $(FLOORPLAN_CHECK_ARGS) > $(FLOW_DIR)/unbalanced.log; status=$$?; \
	  grep 'chains' $(FLOW_DIR)/unbalanced.log; rm -f $(FLOW_DIR)/unbalanced.def; \
	  test $$status -eq 1 && grep -q 'FAIL chains are unbalanced' $(FLOW_DIR)/unbalanced.log

# The [frozen] exceptions of signoff/rae_eco1.toml: the committed list must equal one written afresh
# from this ECO run's report and its start and final netlists (make eco1_frozen_write renews it).
ECO1_FROZEN = $(RAE_ROOT)/signoff/rae_eco1_frozen.toml
ECO1_FROZEN_FRESH = $(FLOW_DIR)/frozen/rae_eco1_frozen.toml

$(ECO1_FROZEN_FRESH): $(ECO1_FINAL_DEF) $(RAE_ROOT)/scripts/eco_frozen.py $(RAE_ROOT)/scripts/eco_netlist.py
	mkdir -p $(dir $@)
	python3 $(RAE_ROOT)/scripts/eco_frozen.py --report $(ECO_REPORT) --report $(ECO1_FIX_REPORT) --start $(RELEASED_RESULTS)/6_final.v \
	  --netlist $(RESULTS)/6_final.v $(addprefix --lef ,$(EDIT_LEFS)) --out $@

eco1_frozen: $(ECO1_FROZEN_FRESH)
	diff -q $(ECO1_FROZEN) $(ECO1_FROZEN_FRESH) || \
	  { echo "eco1_frozen: signoff/rae_eco1_frozen.toml is not this ECO run's (make eco1_frozen_write)"; exit 1; }
	grep '^    #' $(ECO1_FROZEN)

eco1_frozen_write: $(ECO1_FROZEN_FRESH)
	cp $(ECO1_FROZEN_FRESH) $(ECO1_FROZEN)

.PHONY: check_floorplan_unbalanced eco1_frozen eco1_frozen_write

# steps of make signoff for this level besides rae's, ahead of the sign-off run
LEVEL_STEPS = eco1_eqcheck_edits eco1_frozen check_floorplan_unbalanced
