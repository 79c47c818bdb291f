# ============================================================================
# Makefile : model, tests, layout and sign-off of the kcf block
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/kcf.toml
JOBS    ?= 4

.PHONY: all ci vectors check-vectors test-model unit bench mutants early \
        check-floorplan signoff slack clean

all: ci

# Tool commands, flow stages
-include tools/tools.mk
-include flow/flow.mk

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

vectors:
	$(PYTHON) model/gen_tables.py
	$(PYTHON) model/gen_unit_vectors.py
	$(PYTHON) model/gen_cases.py

# The committed vectors must be what the model writes now
check-vectors:
	rm -rf build/vectors && mkdir -p build/vectors
	$(PYTHON) model/gen_cases.py --out build/vectors/cases
	diff -r -q --exclude unit --exclude README.rst build/vectors/cases tests/cases

test-model:
	$(PYTHON) model/test_model.py

# ----------------------------------------------------------------------------
# Sign-off groups used while working, each with its own output folder
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(JOBS)

slack:
	$(SIGNOFF) run $(CONFIG) --only slack,electrical --out build/signoff/slack -j $(JOBS)

signoff:
	$(SIGNOFF) run $(CONFIG) --out build/signoff/kcf -j $(JOBS)

clean:
	rm -rf build/*
