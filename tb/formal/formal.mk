# ============================================================================
# formal.mk : error counter proof and its mutants
# ============================================================================

SBY            ?= sby
FORMAL_DIR     := build/formal
FORMAL_JOB     := tb/formal/kcf_counters.sby
FORMAL_MUTANTS := $(sort $(wildcard tb/formal/mutants/*.patch))

.PHONY: formal

# The proof must pass on rtl/ and fail on every mutated copy. A mutant only
# counts as caught when the solver reports FAIL, so that a copy which does
# not elaborate is reported instead of being taken for a caught bug.
formal:
	@rm -rf $(FORMAL_DIR)
	@mkdir -p $(FORMAL_DIR)
	@start=$$(date +%s); \
	KCF_RTL=rtl $(SBY) -f -j 2 -d $(FORMAL_DIR)/proof $(FORMAL_JOB) > $(FORMAL_DIR)/proof.log 2>&1; \
	if ! grep -qs '^PASS' $(FORMAL_DIR)/proof/status; then \
	    tail -20 $(FORMAL_DIR)/proof.log; \
	    echo "formal: counter proof did not pass on rtl/"; \
	    exit 1; \
	fi; \
	caught=0; \
	total=0; \
	for patch in $(FORMAL_MUTANTS); do \
	    total=$$((total + 1)); \
	    mutant=$(FORMAL_DIR)/mutant_$$total; \
	    mkdir -p $$mutant; \
	    cp -r rtl $$mutant/rtl; \
	    patch -s -p1 -d $$mutant < $$patch || exit 1; \
	    KCF_RTL=$$mutant/rtl $(SBY) -f -j 2 -d $$mutant/proof $(FORMAL_JOB) > $$mutant/proof.log 2>&1; \
	    status=$$(cut -d ' ' -f 1 $$mutant/proof/status 2>/dev/null); \
	    failed=$$(grep 'failed assertion' $$mutant/proof.log | grep -o 'counter\[[0-9]\]\.[a-z_]*' | sort -u | tr '\n' ' '); \
	    echo "$$patch: $$status $$failed" >> $(FORMAL_DIR)/mutants.log; \
	    if [ "$$status" = FAIL ]; then \
	        caught=$$((caught + 1)); \
	    else \
	        echo "formal: $$patch not caught ($$status), see $$mutant/proof.log"; \
	    fi; \
	done; \
	echo "formal: counters proved, $$caught of $$total mutants caught in $$(( $$(date +%s) - start )) s"; \
	test $$caught -eq $$total
