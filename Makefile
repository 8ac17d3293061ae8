# Ingwiller-RAE: tests, models, flow and sign-off. The flow's targets come from
# tools/flow.mk; LANES is the chosen lane count.

LANES ?= 2
PYTHON ?= python3
SIGNOFF_CONFIG ?= signoff/rae.toml

include tools/flow.mk
include tools/sim_checks.mk

.PHONY: ci test-model test-units bench model vectors

# landing checks
ci:
	bash scripts/ci.sh

test-model:
	$(PYTHON) -m pytest -q tests

test-units:
	bash tb/unit/run_alu.sh
	bash tb/unit/run_ahb.sh
	bash tb/unit/run_hazard.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# protocol models, outside CI
model:
	bash model/murphi/run.sh

# operation vectors for the bench, from the reference model
vectors:
	$(PYTHON) model/gen_vectors.py
