# ============================================================================
# Makefile : model, tests, layout and sign-off of the kcf block
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/kcf.toml
JOBS    ?= 4

.PHONY: all ci vectors check-vectors test-model bench bench-mutants early \
        signoff slack clean

all: ci

# ----------------------------------------------------------------------------
# Continuous integration: every step runs, the summary line counts them
# ----------------------------------------------------------------------------

CI_STEPS = test-model check-vectors bench-mutants place equiv early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Tool commands, flow stages
-include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk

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

bench-mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/bench-mutants -j $(JOBS)

# Constraints and taps of the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/kcf_placed.def --out build/signoff/early -j $(JOBS)

slack:
	$(SIGNOFF) run $(CONFIG) --only slack,electrical --out build/signoff/slack -j $(JOBS)

signoff:
	$(SIGNOFF) run $(CONFIG) --out build/signoff/kcf -j $(JOBS)

clean:
	rm -rf build/*
