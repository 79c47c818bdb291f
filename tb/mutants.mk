# ============================================================================
# mutants.mk : proofs of the RTL mutants that no output shows
# ============================================================================

ifndef LAYOUT_EXE
include tools/tools.mk
endif

.PHONY: mutant-equiv

# ----------------------------------------------------------------------------
# Mutants and their expected outcome
# ----------------------------------------------------------------------------

# Each mutant below is synthesized from a patched copy of the RTL and proved
# against the RTL as it stands. The first list must prove equivalent. The
# second holds a mutant that the bench catches, which must be found to
# differ, so that a proof which passes everything is seen to fail.
MUTANT_DIR        := build/mutant_equiv
MUTANT_EQUIVALENT := feature_stripe_hold input_count_load kernel_label_top \
                     spectral_cross_hold turn_read_im_load
MUTANT_DIFFERENT  := csr_lambda_strobe
MUTANT_PATCHES    := $(sort $(wildcard tests/mutants/*.patch))

# Each proof runs on the tool threads alone, one after the other, and is cut
# off at this limit, which counts as a failure.
MUTANT_SECONDS ?= 600

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

mutant-equiv:
	@rm -rf $(MUTANT_DIR)
	@mkdir -p $(MUTANT_DIR)
	@listed="$(sort $(addprefix tests/mutants/,$(addsuffix .patch,$(MUTANT_EQUIVALENT) $(MUTANT_DIFFERENT))))"; \
	if [ "$$listed" != "$(MUTANT_PATCHES)" ]; then \
	    echo "mutant-equiv: the patches in tests/mutants and the lists of tb/mutants.mk differ"; \
	    exit 1; \
	fi
	@start=$$(date +%s); \
	passed=0; \
	failed=0; \
	for name in $(MUTANT_EQUIVALENT) $(MUTANT_DIFFERENT); do \
	    case " $(MUTANT_DIFFERENT) " in \
	        *" $$name "*) expected=1; claim="differs" ;; \
	        *)            expected=0; claim="equivalent" ;; \
	    esac; \
	    begin=$$(date +%s); \
	    verdict=$$(timeout $(MUTANT_SECONDS) $(MUTANT_EQUIV_RUN) $(MUTANT_DIR)/$$name tests/mutants/$$name.patch 2> $(MUTANT_DIR)/$$name.err); \
	    status=$$?; \
	    seconds=$$(( $$(date +%s) - begin )); \
	    if [ $$status -eq 124 ]; then \
	        verdict="stopped after $(MUTANT_SECONDS) s"; \
	    fi; \
	    if [ $$status -eq $$expected ]; then \
	        result=pass; \
	        passed=$$((passed + 1)); \
	    else \
	        result=FAIL; \
	        failed=$$((failed + 1)); \
	    fi; \
	    printf '%-22s %-11s %-5s %4d s  %s\n' $$name $$claim $$result $$seconds "$$verdict"; \
	done; \
	echo "mutant-equiv: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0
