# ============================================================================
# unit.mk : unit benches and their mutants
# ============================================================================

UNIT_JOBS  ?= 4
UNIT_BUILD  = verilator --binary --timing -Wno-fatal --build-jobs $(UNIT_JOBS)

.PHONY: test-peak test-peak-mutants test-csr test-csr-mutants test-output test-memory-mutants test-sram \
        test-sram-mutants

# ----------------------------------------------------------------------------
# Peak unit bench
# ----------------------------------------------------------------------------

PEAK_DIR := build/peak
PEAK_RTL := rtl/kcf_pkg.sv rtl/models/fakeram_256x128.sv rtl/models/ICGx2_ASAP7_75t_L.sv \
            rtl/kcf_clock_gate.sv rtl/kcf_sram.sv rtl/kcf_peak.sv

# Loop unrolling is off because the frame loops of the bench otherwise
# expand to 13 MB of C++ and a minute of compile time.
PEAK_BUILD = $(UNIT_BUILD) --unroll-count 1 --top-module kcf_peak_tb

test-peak:
	rm -rf $(PEAK_DIR)
	$(PEAK_BUILD) -Mdir $(PEAK_DIR) $(PEAK_RTL) tb/unit/kcf_peak_tb.sv > build/peak.log 2>&1 || (tail -20 build/peak.log; exit 1)
	$(PEAK_DIR)/Vkcf_peak_tb | tee build/peak_run.log
	grep -q "^kcf_peak_tb: PASS" build/peak_run.log

# ----------------------------------------------------------------------------
# Register interface bench
# ----------------------------------------------------------------------------

CSR_DIR   := build/csr
CSR_RTL   := rtl/kcf_pkg.sv rtl/models/TIEHIx1_ASAP7_75t_L.sv rtl/models/TIELOx1_ASAP7_75t_L.sv rtl/kcf_revision.sv \
             rtl/kcf_csr_core.sv rtl/kcf_csr.sv
CSR_BUILD  = $(UNIT_BUILD) --top-module kcf_csr_tb

test-csr:
	rm -rf $(CSR_DIR)
	mkdir -p $(CSR_DIR)
	$(CSR_BUILD) -Mdir $(CSR_DIR)/obj $(CSR_RTL) tb/unit/kcf_csr_tb.sv > $(CSR_DIR)/build.log 2>&1 || (tail -20 $(CSR_DIR)/build.log; exit 1)
	$(CSR_DIR)/obj/Vkcf_csr_tb | tee $(CSR_DIR)/run.log
	grep -q "^kcf_csr_tb: PASS" $(CSR_DIR)/run.log

# ----------------------------------------------------------------------------
# Output buffer bench
# ----------------------------------------------------------------------------

OUTPUT_DIR   := build/output
OUTPUT_BUILD  = $(UNIT_BUILD) --top-module kcf_output_tb

test-output:
	rm -rf $(OUTPUT_DIR)
	mkdir -p $(OUTPUT_DIR)
	$(OUTPUT_BUILD) -Mdir $(OUTPUT_DIR)/obj rtl/kcf_output.sv tb/unit/kcf_output_tb.sv > $(OUTPUT_DIR)/build.log 2>&1 || (tail -20 $(OUTPUT_DIR)/build.log; exit 1)
	$(OUTPUT_DIR)/obj/Vkcf_output_tb | tee $(OUTPUT_DIR)/run.log
	grep -q "^kcf_output_tb: PASS" $(OUTPUT_DIR)/run.log

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# A mutant counts as caught only when its copy builds and the bench prints
# its failure line, so that a copy which does not build is reported instead
# of being taken for a caught bug.

MEMORY_MUTANT_DIR := build/memory_mutants
MEMORY_MUTANTS    := $(sort $(wildcard tb/unit/mutants/fakeram*.patch))

test-memory-mutants:
	@rm -rf $(MEMORY_MUTANT_DIR)
	@start=$$(date +%s); \
	caught=0; \
	total=0; \
	for patch in $(MEMORY_MUTANTS); do \
	    total=$$((total + 1)); \
	    mutant=$(MEMORY_MUTANT_DIR)/$$total; \
	    mkdir -p $$mutant/rtl; \
	    cp -r rtl/models $$mutant/rtl/models; \
	    patch -s -p1 -d $$mutant < $$patch || exit 1; \
	    if ! $(UNIT_BUILD) --top-module kcf_sram_model_tb -Mdir $$mutant/obj \
	            $$mutant/rtl/models/fakeram*.sv tb/unit/kcf_sram_model_tb.sv > $$mutant/build.log 2>&1; then \
	        echo "test-memory-mutants: $$patch does not build, see $$mutant/build.log"; \
	        continue; \
	    fi; \
	    $$mutant/obj/Vkcf_sram_model_tb > $$mutant/run.log 2>&1; \
	    if grep -q '^BENCH FAIL' $$mutant/run.log && ! grep -q '^BENCH PASS' $$mutant/run.log; then \
	        caught=$$((caught + 1)); \
	        echo "$$patch: caught, $$(grep -m 1 '^BENCH FAIL' $$mutant/run.log | cut -c 1-100)"; \
	    else \
	        echo "test-memory-mutants: $$patch not caught, see $$mutant/run.log"; \
	    fi; \
	done; \
	echo "test-memory-mutants: $$caught of $$total mutants caught in $$(( $$(date +%s) - start )) s"; \
	test $$total -gt 0 && test $$caught -eq $$total

PEAK_MUTANT_DIR := build/peak_mutants
PEAK_MUTANTS    := $(sort $(wildcard tb/unit/mutants/peak_*.patch))

test-peak-mutants:
	@rm -rf $(PEAK_MUTANT_DIR)
	@start=$$(date +%s); \
	caught=0; \
	total=0; \
	for patch in $(PEAK_MUTANTS); do \
	    total=$$((total + 1)); \
	    mutant=$(PEAK_MUTANT_DIR)/$$total; \
	    mkdir -p $$mutant; \
	    cp -r rtl $$mutant/rtl; \
	    patch -s -p1 -d $$mutant < $$patch || exit 1; \
	    if ! $(PEAK_BUILD) -Mdir $$mutant/obj \
	            $(addprefix $$mutant/,$(PEAK_RTL)) tb/unit/kcf_peak_tb.sv > $$mutant/build.log 2>&1; then \
	        echo "test-peak-mutants: $$patch does not build, see $$mutant/build.log"; \
	        continue; \
	    fi; \
	    $$mutant/obj/Vkcf_peak_tb > $$mutant/run.log 2>&1; \
	    if grep -q 'kcf_peak_tb: FAIL' $$mutant/run.log && ! grep -q '^kcf_peak_tb: PASS' $$mutant/run.log; then \
	        caught=$$((caught + 1)); \
	        echo "$$patch: caught, $$(grep -m 1 'kcf_peak_tb: time' $$mutant/run.log)"; \
	    else \
	        echo "test-peak-mutants: $$patch not caught, see $$mutant/run.log"; \
	    fi; \
	done; \
	echo "test-peak-mutants: $$caught of $$total mutants caught in $$(( $$(date +%s) - start )) s"; \
	test $$total -gt 0 && test $$caught -eq $$total

CSR_MUTANT_DIR := build/csr_mutants
CSR_MUTANTS    := $(sort $(wildcard tb/unit/mutants/csr_*.patch))

test-csr-mutants:
	@rm -rf $(CSR_MUTANT_DIR)
	@start=$$(date +%s); \
	caught=0; \
	total=0; \
	for patch in $(CSR_MUTANTS); do \
	    total=$$((total + 1)); \
	    mutant=$(CSR_MUTANT_DIR)/$$total; \
	    mkdir -p $$mutant; \
	    cp -r rtl $$mutant/rtl; \
	    patch -s -p1 -d $$mutant < $$patch || exit 1; \
	    if ! $(CSR_BUILD) -Mdir $$mutant/obj \
	            $(addprefix $$mutant/,$(CSR_RTL)) tb/unit/kcf_csr_tb.sv > $$mutant/build.log 2>&1; then \
	        echo "test-csr-mutants: $$patch does not build, see $$mutant/build.log"; \
	        continue; \
	    fi; \
	    $$mutant/obj/Vkcf_csr_tb > $$mutant/run.log 2>&1; \
	    if grep -q 'kcf_csr_tb: FAIL' $$mutant/run.log && ! grep -q '^kcf_csr_tb: PASS' $$mutant/run.log; then \
	        caught=$$((caught + 1)); \
	        echo "$$patch: caught, $$(grep -o -m 1 'kcf_csr_tb: FAIL.*' $$mutant/run.log)"; \
	    else \
	        echo "test-csr-mutants: $$patch not caught, see $$mutant/run.log"; \
	    fi; \
	done; \
	echo "test-csr-mutants: $$caught of $$total mutants caught in $$(( $$(date +%s) - start )) s"; \
	test $$total -gt 0 && test $$caught -eq $$total

# ----------------------------------------------------------------------------
# SRAM wrapper bench and its mutants
# ----------------------------------------------------------------------------

SRAM_DIR   := build/sram
SRAM_RTL   := rtl/models/fakeram7_2048x39.sv rtl/models/fakeram7_256x256.sv rtl/models/fakeram_256x128.sv \
              rtl/models/fakeram_256x64.sv rtl/models/ICGx2_ASAP7_75t_L.sv rtl/kcf_clock_gate.sv rtl/kcf_sram.sv
SRAM_BUILD  = $(UNIT_BUILD) --top-module kcf_sram_tb

test-sram:
	rm -rf $(SRAM_DIR)
	mkdir -p $(SRAM_DIR)
	$(SRAM_BUILD) -Mdir $(SRAM_DIR)/obj $(SRAM_RTL) tb/unit/kcf_sram_tb.sv > $(SRAM_DIR)/build.log 2>&1 || (tail -20 $(SRAM_DIR)/build.log; exit 1)
	$(SRAM_DIR)/obj/Vkcf_sram_tb | tee $(SRAM_DIR)/run.log
	grep -q "^kcf_sram_tb: PASS" $(SRAM_DIR)/run.log

SRAM_MUTANT_DIR := build/sram_mutants
SRAM_MUTANTS    := $(sort $(wildcard tb/unit/mutants/kcf_sram_*.patch))

test-sram-mutants:
	@rm -rf $(SRAM_MUTANT_DIR)
	@start=$$(date +%s); \
	caught=0; \
	total=0; \
	for patch in $(SRAM_MUTANTS); do \
	    total=$$((total + 1)); \
	    mutant=$(SRAM_MUTANT_DIR)/$$total; \
	    mkdir -p $$mutant; \
	    cp -r rtl $$mutant/rtl; \
	    patch -s -p1 -d $$mutant < $$patch || exit 1; \
	    if ! $(SRAM_BUILD) -Mdir $$mutant/obj \
	            $(addprefix $$mutant/,$(SRAM_RTL)) tb/unit/kcf_sram_tb.sv > $$mutant/build.log 2>&1; then \
	        echo "test-sram-mutants: $$patch does not build, see $$mutant/build.log"; \
	        continue; \
	    fi; \
	    $$mutant/obj/Vkcf_sram_tb > $$mutant/run.log 2>&1; \
	    if grep -q '^kcf_sram_tb: FAIL' $$mutant/run.log && ! grep -q '^kcf_sram_tb: PASS' $$mutant/run.log; then \
	        caught=$$((caught + 1)); \
	        echo "$$patch: caught, $$(grep -m 1 '^kcf_sram_tb: cycle' $$mutant/run.log | cut -c 1-120)"; \
	    else \
	        echo "test-sram-mutants: $$patch not caught, see $$mutant/run.log"; \
	    fi; \
	done; \
	echo "test-sram-mutants: $$caught of $$total mutants caught in $$(( $$(date +%s) - start )) s"; \
	test $$total -gt 0 && test $$caught -eq $$total
