# Hand-off views of the routed block, written by laypnr in the flow's environment (OpenROAD-flow-scripts'
# `run` with the final database's settings). Include after tools/flow.mk, or run `make -f tools/views.mk
# views` from the project root.

ifndef FLOW_MK
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

.PHONY: views check_views

VIEWS_DIR ?= $(LEVEL_BUILD)/views
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_DEF ?= $(RESULTS)/6_final.def
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_SCRIPT = $(RAE_ROOT)/flow/write_views.tcl

# Timing models come from an SDC that leaves the port drivers out when NO_PORT_DRIVERS is 1; the
# session stops if one is still set.
VIEWS_SDC ?= $(FLOW_SDC)

VIEW_CORNERS = slow fast
VIEW_MODES = func func_aged shift shift_aged
VIEW_MODELS = func_aged_slow func_fast func_aged_fast
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(patsubst %_$(call view_corner,$(1)),%,$(1))

VIEW_LAYOUT = $(addprefix $(VIEWS_DIR)/,rae.lef rae.v rae_pg.v $(VIEW_CORNERS:%=rae_%.spef))
VIEW_FILES = $(VIEWS_DIR)/rae.gds $(VIEW_LAYOUT) $(VIEW_MODELS:%=$(VIEWS_DIR)/rae_%.lib) \
	$(VIEW_MODES:%=$(VIEWS_DIR)/rae_%.sdc) $(VIEWS_DIR)/README.txt

# Sign-off times the modes with scan_en held, so the views do too.
VIEWS_RUN = $(ORFS_LAYOUT) run RUN_SCRIPT=$(VIEWS_SCRIPT) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) SCAN_EN_FREE=0
views_log = || { tail -n 20 $(LOGS)/$(1).log; exit 1; }

# The stamp stands beside the folder, which holds the views alone.
VIEWS_STAMP = $(VIEWS_DIR).stamp

$(VIEWS_STAMP): FORCE $(VIEWS_GDS)
	$(STAMP) $@ $(VIEWS_ODB) $(VIEWS_DEF) $(VIEWS_GDS) $(sort $(FLOW_SDC) $(VIEWS_SDC)) \
	  $(wildcard $(LONG_LIFE_DIR)/*.sdc) $(SIGNOFF_HELPER) $(VIEWS_SCRIPT) $(LAYOUT_SETTINGS)

# abstract, netlists and parasitics
$(VIEW_LAYOUT) &: $(VIEWS_STAMP)
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEW_LAYOUT)
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=views_layout VIEWS_STEP=layout CORNERS="$(VIEW_CORNERS)" > /dev/null \
	  $(call views_log,views_layout)

$(VIEWS_DIR)/rae.gds: $(VIEWS_STAMP)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $@

# Each timing model in a session with its corner alone, so that no other corner's delays can reach it.
$(VIEWS_DIR)/rae_%.lib: $(VIEWS_STAMP) $(VIEW_LAYOUT)
	rm -f $@
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=views_model_$* VIEWS_STEP=model SIGNOFF_MODE=$(call view_mode,$*) \
	  CORNERS=$(call view_corner,$*) VIEWS_SDC=$(abspath $(VIEWS_SDC)) NO_PORT_DRIVERS=1 > /dev/null \
	  $(call views_log,views_model_$*)
	test -s $@

# The block's own timing at some ports of each interface, each model's session repeated, for the check
# of the models. The figures stand outside the views' folder.
VIEWS_PROBE_DIR ?= $(LEVEL_BUILD)/views_probe
VIEW_PROBES = $(VIEW_MODELS:%=$(VIEWS_PROBE_DIR)/rae_%.probe)

$(VIEWS_PROBE_DIR)/rae_%.probe: $(VIEWS_STAMP) $(VIEW_LAYOUT)
	mkdir -p $(VIEWS_PROBE_DIR)
	rm -f $@
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=views_probe_$* VIEWS_STEP=probe SIGNOFF_MODE=$(call view_mode,$*) \
	  CORNERS=$(call view_corner,$*) VIEWS_SDC=$(abspath $(VIEWS_SDC)) NO_PORT_DRIVERS=1 \
	  VIEWS_PROBE=$(abspath $@) > /dev/null $(call views_log,views_probe_$*)
	test -s $@

# constraints of each mode, with both corners loaded as in the flow
$(VIEWS_DIR)/rae_%.sdc: $(VIEWS_STAMP) $(VIEW_LAYOUT)
	rm -f $@
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=views_sdc_$* VIEWS_STEP=sdc SIGNOFF_MODE=$* CORNERS="$(VIEW_CORNERS)" \
	  > /dev/null $(call views_log,views_sdc_$*)
	test -s $@

VIEW_ROW = printf '%-24s %-8s %-12s %-14s %s\n'

# The commit is the checkout's at the time the README is written, marked when files differ from it. The
# views themselves are rebuilt only when their inputs' content changes.
VIEWS_COMMIT = $(shell git -C $(RAE_ROOT) describe --always --abbrev=12 --dirty=+uncommitted 2>/dev/null || echo unknown)

$(VIEWS_DIR)/README.txt: FORCE $(VIEWS_STAMP)
	mkdir -p $(VIEWS_DIR)
	{ \
	  echo "$(LEVEL) hand-off views, $(LANES) lanes (cell rae)"; \
	  echo; \
	  echo "Written by 'make views' from $(patsubst $(RAE_ROOT)/%,%,$(abspath $(VIEWS_ODB))), built from commit"; \
	  echo "$(VIEWS_COMMIT) of the rae repository. Every file below comes from that commit."; \
	  echo "The slow corner is ASAP7 SS (0.63 V, 100 C) and the fast corner FF (0.77 V, 0 C), LVT and SLVT,"; \
	  echo "with the fakeregfile_128x64 SRAMs by their typical view, derated, at both. Times are in ps and"; \
	  echo "loads in fF. The kit's extraction rules have one model, so both SPEF files hold the same extraction."; \
	  echo; \
	  echo "Each timing model was written with its corner alone loaded and no drivers on the ports. Its setup"; \
	  echo "and hold arcs include the mode's derates, while its delay arcs (clock to output, reset to output)"; \
	  echo "carry none, so the chip's own set_timing_derate applies to them as to any cell. Clock to output"; \
	  echo "leaves out the wire from the output buffer to the pin, so it reads a few ps early where that wire"; \
	  echo "is long. scripts/check_views.py holds each model to the block's own timing at the same corner."; \
	  echo; \
	  $(VIEW_ROW) file corner mode commit contents; \
	  $(VIEW_ROW) rae.gds - - $(VIEWS_COMMIT) "layout"; \
	  $(VIEW_ROW) rae.lef - - $(VIEWS_COMMIT) "abstract, signal pins on the edges, supply pins on M8 and M9"; \
	  $(VIEW_ROW) rae.v - - $(VIEWS_COMMIT) "routed netlist"; \
	  $(VIEW_ROW) rae_pg.v - - $(VIEWS_COMMIT) "routed netlist with supply pins"; \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEW_ROW) rae_$(corner).spef $(corner) - $(VIEWS_COMMIT) "extracted parasitics";) \
	  $(foreach model,$(VIEW_MODELS),$(VIEW_ROW) rae_$(model).lib $(call view_corner,$(model)) \
	    $(call view_mode,$(model)) $(VIEWS_COMMIT) "timing model, cell rae";) \
	  $(foreach mode,$(VIEW_MODES),$(VIEW_ROW) rae_$(mode).sdc - $(mode) $(VIEWS_COMMIT) "constraints, flattened";) \
	} > $@

CHECK_VIEWS = python3 $(RAE_ROOT)/scripts/check_views.py --views $(VIEWS_DIR) --def $(VIEWS_DEF) \
	--plan $(FLOORPLAN_DIR)/floorplan.json --probes $(VIEWS_PROBE_DIR)

views: $(VIEW_FILES) $(VIEW_PROBES)
	$(CHECK_VIEWS)

check_views:
	$(CHECK_VIEWS)
