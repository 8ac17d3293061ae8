# Ingwiller-RAE: tests, models, flow and sign-off. The flow's targets come from
# tools/flow.mk. LANES = 2 builds the released block rae, LANES = 4 the four-lane derivative
# rae_lanes4, each with its own configuration and result folders.

LANES ?= 2
PYTHON ?= python3
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
CHECKS_OUT = $(if $(ECO),build/signoff/$(ECO),$(if $(filter 4,$(LANES)),build/signoff/lanes4,build/signoff))

include tools/flow.mk
include tools/sim_checks.mk
include tools/power.mk
include tools/views.mk

.PHONY: ci test-model test-units bench bench_lanes4 eco_src bench_eco1 early_eco1 model vectors signoff release signoff-run netlist_figures layout_figures \
	scan_shift_final power_sources check_power_sources excerpts layout_image

# file suffix of the level's committed excerpts and picture
LEVEL_SUFFIX = $(if $(ECO),_$(ECO),$(if $(filter 4,$(LANES)),_lanes4))

# landing checks
ci:
	bash scripts/steps.sh

test-model:
	$(PYTHON) -m pytest -q tests tools

test-units:
	bash tb/unit/run_alu.sh
	bash tb/unit/run_ahb.sh
	bash tb/unit/run_hazard.sh

bench: $(MACRO_VIEW)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECKS_OUT)/function

# The derivative's lock, design and bench, for the landing checks. Its coverage and mutants would take
# the landing checks past 20 minutes, so they run in its sign-off (make signoff LANES=4).
bench_lanes4: $(MACRO_VIEW)
	signoff run signoff/rae_lanes4.toml --only lock,design,bench --out build/signoff/lanes4/function

# The functional ECO of the released block (rae_eco1): a copy of rtl/ and tb/ with the patches of eco/
# applied, and its design file naming them. The released files stay as they are.
ECO_SRC = build/eco1/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch

eco_src:
	$(PYTHON) scripts/eco_copy.py --design design.json $(addprefix --patch ,$(ECO_PATCHES)) --out $(ECO_SRC)

bench_eco1: eco_src $(MACRO_VIEW)
	signoff run signoff/rae_eco1.toml --only lock,design,bench --out build/signoff/eco1/function

# The ECO level's constraints at every landing: the patched copy's synthesis and the early sign-off on
# it, since the ECO level is not placed in the landing checks.
early_eco1: eco_src $(MACRO_VIEW)
	$(MAKE) -f tools/flow.mk synth ECO=eco1
	signoff run signoff/rae_eco1.toml -j $(SIGNOFF_JOBS) --early build/flow/eco1/synth/rae.v --out build/flow/eco1/early

# protocol models, outside CI
model:
	bash model/murphi/run.sh

# operation vectors for the bench, from the reference model
vectors:
	$(PYTHON) model/gen_vectors.py

# sign-off: the layout to GDS and its views, the sign-off command over every mode and corner, then the
# project's own checks. Each step's log and the summary are in build/signoff/steps/.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_STEPS = final $(LEVEL_STEPS) check_floorplan views check_power_sources signoff-run check_clock_layers netlist_figures \
	layout_figures cell_census timing_triage idle_power fourstate gate_idle response_hold scan_shift_final

signoff:
	STEP_LOGS=$(CHECKS_OUT)/steps STEP_LABEL="signoff of $(LEVEL)" LANES=$(LANES) ECO=$(ECO) bash scripts/steps.sh $(SIGNOFF_STEPS)

# the release: every step of the sign-off, with the sign-off command's release bars, under which nothing
# may be open and the review's faults must still be caught
release:
	SIGNOFF_RELEASE=1 STEP_LOGS=$(CHECKS_OUT)/steps STEP_LABEL="release of $(LEVEL)" LANES=$(LANES) ECO=$(ECO) \
	  bash scripts/steps.sh $(SIGNOFF_STEPS)

SIGNOFF_RELEASE ?= 0

signoff-run: $(FINAL_DEF) $(MACRO_VIEW)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) \
	  $(if $(filter 1,$(SIGNOFF_RELEASE)),--release) $(SIGNOFF_ARGS)

# SLVT share and flops behind clock gates in the routed netlist
netlist_figures: $(FINAL_DEF)
	mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/netlist_figures.py --netlist $(RESULTS)/6_final.v $(foreach lef,$(LEFS),--lef $(lef)) \
	  --report $(CHECKS_OUT)/netlist_figures.rpt

# skew, insertion delay and utilization from the final reports at the slow corner
layout_figures: $(FINAL_DEF)
	mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/layout_figures.py --clock clk --clock hclk \
	  $(foreach mode,func_aged func,--report $(REPORTS)/6_final_$(mode)_slow_layout.rpt) \
	  --out $(CHECKS_OUT)/layout_figures.rpt

# scan shift through the routed netlist
scan_shift_final: $(FINAL_DEF)
	$(MAKE) scan_shift SCAN_NETLIST=$(RESULTS)/6_final.v SCAN_LOG=$(SCAN_FINAL_LOG) SCAN_DIR=$(LEVEL_BUILD)/scan_final

# supply feed points from the routed grid; the committed copy must equal a fresh one. The ECO level
# keeps rae's grid and its file: only the header line, which names the DEF read, may differ.
POWER_SOURCES = signoff/power_sources$(if $(filter 4,$(LANES)),_lanes4).toml

power_sources: $(FINAL_DEF)
	$(PYTHON) scripts/bump_sources.py --def $(patsubst $(RAE_ROOT)/%,%,$(FINAL_DEF)) --out $(POWER_SOURCES)

check_power_sources: $(FINAL_DEF)
	mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/bump_sources.py --def $(patsubst $(RAE_ROOT)/%,%,$(FINAL_DEF)) \
	  --out $(CHECKS_OUT)/power_sources.toml
	diff -I "^# Generated by scripts/bump_sources.py from " $(POWER_SOURCES) $(CHECKS_OUT)/power_sources.toml

# excerpts of the last sign-off for runs/excerpts/, committed after a decisive run
EXCERPT_RUN ?= the last make signoff or make release

excerpts:
	$(PYTHON) scripts/report_excerpts.py --signoff $(SIGNOFF_OUT) --run "$(EXCERPT_RUN)" \
	  --commit $(shell git describe --always --abbrev=12 --dirty=+uncommitted) \
	  --clock-layers $(CHECKS_OUT)/steps/check_clock_layers.log \
	  --idle-power $(patsubst $(RAE_ROOT)/%,%,$(POWER_DIR))/idle_power.rpt \
	  --census $(patsubst $(RAE_ROOT)/%,%,$(CENSUS_DIR))/census.rpt \
	  --triage $(patsubst $(RAE_ROOT)/%,%,$(TRIAGE)) \
	  --out runs/excerpts$(LEVEL_SUFFIX)

# picture of the routed layout for the README
layout_image: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LEFS)" IMAGE_DEF=$(FINAL_DEF) IMAGE_WIDTH=480 IMAGE_OUT=doc/layout$(LEVEL_SUFFIX).png \
	  openroad -no_splash -exit flow/layout_image.tcl
