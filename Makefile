# ============================================================================
# Makefile : model, tests, layout and sign-off of the kcf block
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/kcf.toml
JOBS    ?= 4

.PHONY: all ci vectors check-vectors test-model test-memory bench bench-mutants early \
        mutants-patience signoff slack power-sources ir-feeds ir-pads ir-contract clean

all: ci

# ----------------------------------------------------------------------------
# Continuous integration: every step runs, the summary line counts them
# ----------------------------------------------------------------------------

CI_FUNCTION = test-model test-memory test-memory-mutants test-sram test-sram-mutants test-peak test-peak-mutants test-csr test-csr-mutants test-output \
              check-vectors formal \
              bench-mutants
CI_LAYOUT   = place equiv early survivor-proofs

# The two groups share no files, so they run side by side.
ci:
	@mkdir -p build/ci
	@scripts/ci_group.sh build/ci/function "$(MAKE)" $(CI_FUNCTION) & \
	scripts/ci_group.sh build/ci/layout "$(MAKE)" $(CI_LAYOUT) & \
	wait
	@cat build/ci/function.log build/ci/layout.log
	@cat build/ci/function.result build/ci/layout.result
	@passed=$$(cat build/ci/*.result | grep -c ' passed$$'); \
	failed=$$(cat build/ci/*.result | grep -c ' failed$$'); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_FUNCTION) $(CI_LAYOUT))

# Tool commands, flow stages
-include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/idle.mk
-include tb/formal/formal.mk
-include tb/unit/unit.mk
-include tb/mutants.mk
-include flow/eco.mk

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

vectors:
	$(PYTHON) model/gen_tables.py
	$(PYTHON) model/gen_unit_vectors.py
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases_extra.py

# The committed vectors must be what the model writes now
check-vectors:
	rm -rf build/vectors && mkdir -p build/vectors
	$(PYTHON) model/gen_cases.py --out build/vectors/cases
	$(PYTHON) model/gen_cases_extra.py --out build/vectors/cases
	diff -r -q --exclude unit --exclude README.rst --exclude eco_refused build/vectors/cases tests/cases

test-model:
	$(PYTHON) model/test_model.py

# The macro models must overwrite: write 1, write 2, read 2
test-memory:
	rm -rf build/memory
	verilator --binary --timing -Wno-fatal --top-module kcf_sram_model_tb -Mdir build/memory \
	    rtl/models/fakeram*.sv tb/unit/kcf_sram_model_tb.sv > build/memory.log 2>&1 || (tail -20 build/memory.log; exit 1)
	build/memory/Vkcf_sram_model_tb | tee build/memory_run.log
	grep -q "^BENCH PASS" build/memory_run.log

# ----------------------------------------------------------------------------
# Sign-off groups used while working, each with its own output folder
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

# The bench builds dominate CI, and the layout group beside them takes four
# threads, so these get eight.
BENCH_JOBS ?= 8

bench-mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench-mutants -j $(BENCH_JOBS)

# The mutant check alone, with every time-out of the command multiplied by
# PATIENCE, so that its proof of each mutant gets more than its default time
PATIENCE      ?= 30
MUTANTS_JOBS  ?= 6

mutants-patience:
	mkdir -p build/mutants_patience
	{ echo "patience = $(PATIENCE)"; cat $(CONFIG); } > build/mutants_patience/kcf.toml
	$(SIGNOFF) run build/mutants_patience/kcf.toml --only mutants --out build/signoff/mutants_patience -j $(MUTANTS_JOBS)

# Constraints and taps of the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/kcf_placed.def --out build/signoff/early -j $(JOBS)

slack:
	$(SIGNOFF) run $(CONFIG) --only slack,electrical --out build/signoff/slack -j $(JOBS)

# Feed points of the power sources in the sign-off configuration, printed
# for the routed layout: the two ends of each M9 pin
power-sources: build/flow/final/kcf.def
	$(PYTHON) scripts/power_sources.py $<

# Static drop under two other feeds: SoC straps on the Pad layer 40 um apart
# crossing every M9 pin (the sign-off feed of release 1.2), and the two ends
# of only those M9 pins that release 1.0's abstract has
IR_FEEDS = pads contract
ir_feed_flags_pads     = --pads
ir_feed_flags_contract = --contract $(PIN_CONTRACT)

ir-feeds: $(addprefix ir-,$(IR_FEEDS))

$(addprefix ir-,$(IR_FEEDS)): ir-%: build/flow/final/kcf.def
	mkdir -p build/ir_$*
	$(PYTHON) scripts/power_sources.py $(ir_feed_flags_$*) --config signoff/kcf_block.toml $< > build/ir_$*/kcf_block.toml
	sed 's|signoff/kcf_block.toml|build/ir_$*/kcf_block.toml|' $(CONFIG) > build/ir_$*/kcf.toml
	$(SIGNOFF) run build/ir_$*/kcf.toml --only ir --out build/signoff/ir_$* -j $(JOBS)

# From a clean checkout to GDS, then the sign-off command and the own checks.
# SIGNOFF_FLAGS can add --record or --release.
signoff: layout final-equiv views
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out build/signoff/kcf -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory -k gating-report hold-classes sram-schedule || status=1; \
	$(MAKE) --no-print-directory timing-correlation || status=1; \
	exit $$status

clean:
	rm -rf build/*
