# ============================================================================
# formal.mk : counter proof, its mutants and the mutant survivors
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

# ============================================================================
# Mutant survivors
# ============================================================================

SURVIVOR_DIR      := build/survivors
SURVIVOR_JOBS     := $(sort $(wildcard tb/formal/survivors/*.sby))
SURVIVOR_NAMES    := $(basename $(notdir $(SURVIVOR_JOBS)))
SURVIVOR_RESULTS  := $(foreach name,$(SURVIVOR_NAMES),$(SURVIVOR_DIR)/$(name).mutant.result $(SURVIVOR_DIR)/$(name).differs.result)

# A job named NAME_from_zero proves survivor NAME from a start of zeros, so
# it takes the patch of NAME and a differs patch of its own.
survivor_patch    = tests/mutants/$(patsubst %_from_zero,%,$(1)).patch

# Each job runs its base case and induction side by side, and two jobs run at
# once, so the proofs take four threads. A job is cut off at the limit, which
# counts as a failure.
SURVIVOR_SECONDS  ?= 600
SURVIVOR_PARALLEL ?= 2

.PHONY: survivor-proofs

# The survivor's own patch must end in PASS by induction and its differs
# patch in the solver's FAIL with a counterexample. A copy that does not
# patch or elaborate, a time-out and an undecided proof are all unexpected.
# The jobs read the packages from rtl/ alone, so a patch that changes one is
# refused.
survivor-proofs:
	@if [ -z "$(SURVIVOR_NAMES)" ]; then \
	    echo "survivor-proofs: no job in tb/formal/survivors"; \
	    exit 1; \
	fi
	@for name in $(SURVIVOR_NAMES); do \
	    for patch in tests/mutants/$${name%_from_zero}.patch tb/formal/survivors/$${name}_differs.patch; do \
	        if [ ! -f $$patch ]; then \
	            echo "survivor-proofs: $$name.sby has no $$patch"; \
	            exit 1; \
	        fi; \
	    done; \
	done
	@rm -rf $(SURVIVOR_DIR)
	@mkdir -p $(SURVIVOR_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(SURVIVOR_PARALLEL) $(SURVIVOR_RESULTS); \
	for result in $(SURVIVOR_RESULTS); do \
	    if [ -f $$result ]; then \
	        cat $$result; \
	    else \
	        echo "survivor-proofs: $$result was not written"; \
	    fi; \
	done | tee $(SURVIVOR_DIR)/summary.txt; \
	expected=$$(grep -c ' expected$$' $(SURVIVOR_DIR)/summary.txt); \
	echo "survivor-proofs: $$expected of $(words $(SURVIVOR_RESULTS)) jobs as expected in $$(( $$(date +%s) - start )) s" | tee -a $(SURVIVOR_DIR)/summary.txt; \
	test $$expected -eq $(words $(SURVIVOR_RESULTS))

# Arguments: survivor, job, patch, verdict, and a line that the log must hold
define survivor_job
	@work=$(SURVIVOR_DIR)/$(1)/$(2); \
	mkdir -p $$work; \
	cp -r rtl $$work/rtl; \
	begin=$$(date +%s); \
	if ! patch -s -p1 -d $$work < $(3) > $$work/patch.log 2>&1; then \
	    verdict=UNPATCHED; \
	elif ! (for package in rtl/*_pkg.sv; do cmp -s $$package $$work/$$package || exit 1; done); then \
	    verdict=PACKAGE; \
	else \
	    KCF_RTL=rtl KCF_MUTANT=$$work/rtl timeout $(SURVIVOR_SECONDS) $(SBY) -f -j 2 -d $$work/proof tb/formal/survivors/$(1).sby > $$work/proof.log 2>&1; \
	    code=$$?; \
	    verdict=$$(cut -d ' ' -f 1 $$work/proof/status 2>/dev/null); \
	    if [ $$code -eq 124 ]; then \
	        verdict=TIMEOUT; \
	    fi; \
	fi; \
	seconds=$$(( $$(date +%s) - begin )); \
	failed=$$(sed -n 's/.*failed assertion [^.]*\.\([^ ]*\) at .*/\1/p' $$work/proof.log 2>/dev/null | sort -u | paste -sd, -); \
	if [ "$$verdict" = "$(4)" ] && grep -qs '$(5)' $$work/proof.log; then \
	    outcome=expected; \
	else \
	    outcome=UNEXPECTED; \
	fi; \
	printf 'survivor-proofs: %-27s %-7s %-9s %3d s  %-26s %s\n' $(1) $(2) "$${verdict:-ERROR}" $$seconds "$${failed:--}" $$outcome > $@
endef

$(SURVIVOR_DIR)/%.mutant.result:
	$(call survivor_job,$*,mutant,$(call survivor_patch,$*),PASS,successful proof by k-induction)

$(SURVIVOR_DIR)/%.differs.result:
	$(call survivor_job,$*,differs,tb/formal/survivors/$*_differs.patch,FAIL,counterexample trace)
