# ============================================================================
# checks.mk : the project's own checks on the final layout
# ============================================================================

ifndef NETLIST_SIM
include tools/checks.mk
endif

PYTHON ?= python3

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

CHECK_DIR        ?= build/checks
FINAL_DIR        ?= build/flow/final
VIEWS_DIR        ?= build/handoff
CHECK_DEF        ?= $(FINAL_DIR)/kcf.def
CHECK_NETLIST    ?= $(FINAL_DIR)/kcf.v
CHECK_SPEF       ?= $(FINAL_DIR)/kcf.spef
CHECK_SPEF_SS    ?= $(CHECK_SPEF)
CHECK_SPEF_FF    ?= $(CHECK_SPEF)
CHECK_CLOCKS     ?= propagated
CHECK_SDC        ?= constraints/kcf_func.sdc
FLOORPLAN_RECORD ?= $(FLOW_REPORTS)/kcf_floorplan.txt

CHECK_KIT_DIR     = $(FLOW_HOME)/platforms/asap7
SRAM_MODELS      = rtl/models/fakeram7_2048x39.sv rtl/models/fakeram7_256x256.sv \
                   rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv
CELL_LIBERTY     = $(foreach vt,LVT SLVT,$(wildcard $(CHECK_KIT_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
KIT_MODELS       = $(wildcard $(CHECK_KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) KCF_DEF=$(CHECK_DEF) KCF_SDC=$(CHECK_SDC) \
             KCF_CLOCKS=$(CHECK_CLOCKS)

.PHONY: own-checks check-outline check-slvt check-scan-shift check-netlist-x \
        check-stall check-skew check-pins check-power-sources check-clock-spacing hold-classes \
        check-spares check-spares-faults

# Run with -k to see every miss in one pass. The corners run one at a time to
# keep within the thread budget of the machine.
own-checks: check-outline check-pins check-power-sources check-clock-spacing check-slvt check-spares \
            check-scan-shift check-netlist-x check-stall check-skew

.NOTPARALLEL: own-checks check-stall check-skew

# ----------------------------------------------------------------------------
# Outline and cells
# ----------------------------------------------------------------------------

check-outline:
	$(PYTHON) scripts/check_outline.py $(CHECK_DEF) $(FLOORPLAN_RECORD) \
	    $(CHECK_KIT_DIR)/lef/fakeram7_2048x39.lef

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(CHECK_NETLIST)

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Every spare stays where the placement legalized it, tied and unconnected,
# and every site lies within 30 um (Manhattan) of a whole group.
SPARE_PLACED ?= build/flow/kcf_placed.def
SPARE_REACH   = 30
SPARE_FAULTS  = missing moved resized function far

check-spares: $(SPARE_PLACED)
	$(PYTHON) scripts/check_spares.py $(SPARE_PLACED) $(CHECK_DEF) --kit flow/kcf_spares.csv --radius $(SPARE_REACH)

# Each damaged copy must fail the check, with its own fault named.
spare_fault_says_missing  = is missing
spare_fault_says_moved    = moved from
spare_fault_says_resized  = was resized
spare_fault_says_function = connected to the function net
spare_fault_says_far      = from the nearest whole group, over

SPARE_FAULT_DIR = $(CHECK_DIR)/spare_faults
spare_fault_run = if $(PYTHON) scripts/check_spares.py $(SPARE_FAULT_DIR)/$(1)_placed.def \
        $(SPARE_FAULT_DIR)/$(1)_final.def --kit flow/kcf_spares.csv --radius $(SPARE_REACH) \
        > $(SPARE_FAULT_DIR)/$(1).log; then \
        echo "check-spares-faults: $(1) passed the check"; status=1; \
    elif grep "fault:" $(SPARE_FAULT_DIR)/$(1).log | grep -q "$(spare_fault_says_$(1))"; then \
        echo "check-spares-faults: $(1) refused, $$(grep -m1 'fault:' $(SPARE_FAULT_DIR)/$(1).log)"; \
    else \
        echo "check-spares-faults: $(1) failed for another reason"; status=1; \
    fi;

check-spares-faults: $(SPARE_PLACED)
	rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)
	$(PYTHON) scripts/spare_faults.py $(SPARE_PLACED) $(CHECK_DEF) $(SPARE_FAULT_DIR)
	@status=0; \
	$(foreach fault,$(SPARE_FAULTS),$(call spare_fault_run,$(fault))) \
	exit $$status

# ----------------------------------------------------------------------------
# Clock routing rule
# ----------------------------------------------------------------------------

CLOCK_RULE  = kcf_clock
LAYOUT_LEFS = $(CHECK_KIT_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L SL,$(CHECK_KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64, \
                  $(CHECK_KIT_DIR)/lef/$(macro).lef)

# The sign-off routing check holds clock nets to the LEF's spacing only, so
# the doubled spacing of the clock rule is measured here.
check-clock-spacing:
	$(PYTHON) scripts/check_clock_spacing.py --rule $(CLOCK_RULE) $(CHECK_DEF) $(LAYOUT_LEFS)

# The abstract built from the routed layout keeps every pin of the contract.
check-pins: $(VIEWS_DIR)/kcf.lef
	$(PYTHON) scripts/check_pins.py flow/kcf_pins.csv $(VIEWS_DIR)/kcf.lef

# The sign-off configuration feeds the grid at the two ends of every M9 pin
# of the routed layout.
check-power-sources: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/power_sources.py --config signoff/kcf_block.toml $(CHECK_DEF) > $(CHECK_DIR)/kcf_sources.toml
	@if diff -u signoff/kcf_block.toml $(CHECK_DIR)/kcf_sources.toml > $(CHECK_DIR)/kcf_sources.diff; then \
	    echo "check-power-sources: the sources of signoff/kcf_block.toml are the M9 pin ends of $(CHECK_DEF)"; \
	else \
	    head -20 $(CHECK_DIR)/kcf_sources.diff; \
	    echo "check-power-sources: FAIL, signoff/kcf_block.toml does not feed the M9 pin ends of $(CHECK_DEF) (make power-sources)"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------

# Zero-delay models with registered outputs, so that no clock tree depth can
# let one flop see the new value of the flop before it.
$(CHECK_DIR)/liberty_cells.v: tests/netlist/cell_models.py $(CELL_LIBERTY)
	mkdir -p $(CHECK_DIR)
	$(PYTHON) tests/netlist/cell_models.py $@ $(CELL_LIBERTY)

# The kit models only the RVT cells, so its file is renamed for each flavour.
$(CHECK_DIR)/kit_cells.v: $(KIT_MODELS)
	test -n "$(KIT_MODELS)"
	mkdir -p $(CHECK_DIR)
	for flavour in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_MODELS); \
	done > $@

check-scan-shift: $(CHECK_DIR)/liberty_cells.v
	mkdir -p $(CHECK_DIR)/scan_shift
	$(PYTHON) scripts/check_scan_shift.py $(CHECK_NETLIST) $(CHECK_DIR)/scan_shift/chains.svh
	$(SCAN_SHIFT_SIM) > $(CHECK_DIR)/scan_shift/sim.log 2>&1 || (tail -20 $(CHECK_DIR)/scan_shift/sim.log; exit 1)
	grep -E "^scan shift: 17 chains, .* 0 mismatches$$" $(CHECK_DIR)/scan_shift/sim.log

check-netlist-x: $(CHECK_DIR)/kit_cells.v
	mkdir -p $(CHECK_DIR)/netlist_x
	$(NETLIST_X_SIM) > $(CHECK_DIR)/netlist_x/sim.log 2>&1 || (tail -20 $(CHECK_DIR)/netlist_x/sim.log; exit 1)
	grep -E "^netlist x: .*, 0 unknown," $(CHECK_DIR)/netlist_x/sim.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Reads the views as they stand and rebuilds none of them.
.PHONY: read-views
read-views:
	$(PYTHON) scripts/read_views.py --handoff $(VIEWS_DIR) --def $(CHECK_DEF)

# ----------------------------------------------------------------------------
# Layout timing, SS and FF
# ----------------------------------------------------------------------------

# CHECK_SPEF_SS and CHECK_SPEF_FF take an extraction for each corner where
# there is one. CHECK_SPEF=placement with CHECK_CLOCKS=ideal times a placed
# design on estimated wires.

check-stall: check-stall-SS check-stall-FF

check-skew: check-skew-SS check-skew-FF

check-stall-%:
	mkdir -p $(CHECK_DIR)
	$(LAYOUT_ENV) KCF_CORNER=$* KCF_PARASITICS=$(CHECK_SPEF_$*) $(LAYOUT_CHECK) \
	    scripts/check_stall.tcl > $(CHECK_DIR)/stall_$*.log 2>&1; \
	status=$$?; \
	grep -E "^kcf (stall|check)|^Error" $(CHECK_DIR)/stall_$*.log; \
	exit $$status

check-skew-%:
	mkdir -p $(CHECK_DIR)
	$(LAYOUT_ENV) KCF_CORNER=$* KCF_PARASITICS=$(CHECK_SPEF_$*) $(LAYOUT_CHECK) \
	    scripts/check_skew.tcl > $(CHECK_DIR)/skew_$*.log 2>&1; \
	status=$$?; \
	grep -E "^kcf (skew|check)|^Error" $(CHECK_DIR)/skew_$*.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Hold buffers by class, FF
# ----------------------------------------------------------------------------

CHECK_ODB ?= $(FINAL_DIR)/kcf.odb

# The routed layout's own constraints, written by the flow
hold-classes:
	mkdir -p $(CHECK_DIR)
	FLOW_HOME=$(FLOW_HOME) KCF_ODB=$(CHECK_ODB) KCF_SDC=$(FINAL_DIR)/kcf.sdc \
	    KCF_PARASITICS=$(CHECK_SPEF_FF) KCF_HOLD_REPORT=$(CHECK_DIR)/hold_classes.txt \
	    $(HOLD_CLASSES_RUN) > $(CHECK_DIR)/hold_classes.log 2>&1; \
	status=$$?; \
	grep -E "^kcf (hold|check)|^Error" $(CHECK_DIR)/hold_classes.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock gating by unit, on the sign-off run's workload activity
# ----------------------------------------------------------------------------

SIGNOFF_RUN_DIR ?= build/signoff/kcf

.PHONY: gating-report
gating-report:
	mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/gating_report.py $(CHECK_NETLIST) $(SIGNOFF_RUN_DIR)/activity/activity.tcl \
	    $(SIGNOFF_RUN_DIR)/power/instances.tsv --title "kcf gating" | tee $(CHECK_DIR)/gating.txt

# ----------------------------------------------------------------------------
# Port paths by edge, SS
# ----------------------------------------------------------------------------

.PHONY: port-paths
port-paths:
	mkdir -p $(CHECK_DIR)
	$(LAYOUT_ENV) KCF_CORNER=SS KCF_PARASITICS=$(CHECK_SPEF_SS) KCF_PIN_CONTRACT=flow/kcf_pins.csv \
	    $(LAYOUT_CHECK) scripts/port_paths.tcl > $(CHECK_DIR)/port_paths.log 2>&1; \
	status=$$?; \
	grep -E "^kcf ports|^Error" $(CHECK_DIR)/port_paths.log; \
	exit $$status

# ----------------------------------------------------------------------------
# SRAM clock offsets and the paths between the clocks
# ----------------------------------------------------------------------------

.PHONY: sram-schedule
sram-schedule: sram-schedule-SS sram-schedule-FF

.NOTPARALLEL: sram-schedule

sram-schedule-%:
	mkdir -p $(CHECK_DIR)
	$(LAYOUT_ENV) KCF_CORNER=$* KCF_PARASITICS=$(CHECK_SPEF_$*) \
	    $(LAYOUT_CHECK) scripts/sram_schedule.tcl > $(CHECK_DIR)/sram_schedule_$*.log 2>&1; \
	status=$$?; \
	grep -E "^kcf schedule|^SRAM|^u_|^Error" $(CHECK_DIR)/sram_schedule_$*.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Core reset tree and its worst paths, SS
# ----------------------------------------------------------------------------

.PHONY: reset-tree
reset-tree:
	mkdir -p $(CHECK_DIR)
	$(LAYOUT_ENV) KCF_CORNER=SS KCF_PARASITICS=$(CHECK_SPEF_SS) \
	    $(LAYOUT_CHECK) scripts/reset_tree.tcl > $(CHECK_DIR)/reset_tree.log 2>&1; \
	status=$$?; \
	grep -E "^kcf reset|^Error" $(CHECK_DIR)/reset_tree.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Routing track usage near the west edge
# ----------------------------------------------------------------------------

.PHONY: edge-usage
edge-usage:
	$(PYTHON) scripts/edge_usage.py $(CHECK_DEF) $(CHECK_KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	    --congestion $(FLOW_REPORTS)/congestion.rpt

# ----------------------------------------------------------------------------
# Timing correlation with sign-off
# ----------------------------------------------------------------------------

# The final layout is timed in both modes as the flow's removal stage reads
# it, and each endpoint's slack is held against the sign-off reports of the
# same layout. CORRELATION_DROP=parasitics or derates times it wrongly on
# purpose, to see the comparison fail.
CORRELATION_DIR  ?= build/correlation
SIGNOFF_TIMING   ?= build/signoff/kcf/timing
CORRELATION_DROP ?=
CORRELATION_LIBS  = $(foreach macro,fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64, \
                        $(CHECK_KIT_DIR)/lib/NLDM/$(macro).lib)
correlation_libs  = $(wildcard $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT, \
                        $(CHECK_KIT_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_2*.lib*))) $(CORRELATION_LIBS)
correlation_run   = KCF_MODE=$(1) KCF_CONSTRAINTS=$(2) KCF_OUT=$(CORRELATION_DIR)/$(1).tsv \
                    KCF_CORRELATION_DROP=$(CORRELATION_DROP) KCF_SPEF=$(CORRELATION_DIR)/kcf.spef \
                    KCF_SDC_FILE=constraints/kcf_func.sdc KCF_TIMING_TCL=$(TIMING_SETTINGS) \
                    KCF_SLOW_LIBS="$(call correlation_libs,SS)" KCF_FAST_LIBS="$(call correlation_libs,FF)" \
                    KCF_ODB=$(FINAL_DIR)/kcf.odb KCF_PLATFORM_DIR=$(CHECK_KIT_DIR) PLATFORM_DIR=$(CHECK_KIT_DIR) \
                    $(LAYOUT_CHECK) scripts/timing_correlation.tcl > $(CORRELATION_DIR)/$(1).log 2>&1 || \
                    (tail -20 $(CORRELATION_DIR)/$(1).log; exit 1)

.PHONY: timing-correlation
timing-correlation:
	test -f $(CHECK_DEF) && test -f $(FINAL_DIR)/kcf.odb && test -d $(SIGNOFF_TIMING)
	rm -rf $(CORRELATION_DIR) && mkdir -p $(CORRELATION_DIR)
	KCF_EXTRACT_DEF=$(CHECK_DEF) KCF_EXTRACT_SPEF=$(CORRELATION_DIR)/kcf.spef KCF_EXTRACT_LEFS="$(LAYOUT_LEFS)" \
	    KCF_EXTRACT_LIBS="$(CORRELATION_LIBS)" KCF_EXTRACT_RULES=$(CHECK_KIT_DIR)/rcx_patterns.rules \
	    KCF_PLATFORM_DIR=$(CHECK_KIT_DIR) $(EXTRACT_RUN) flow/extract.tcl > $(CORRELATION_DIR)/extract.log 2>&1 || \
	    (tail -20 $(CORRELATION_DIR)/extract.log; exit 1)
	$(call correlation_run,func,flow/constraints.tcl)
	$(call correlation_run,shift,constraints/kcf_shift.sdc)
	$(PYTHON) scripts/timing_correlation.py --signoff $(SIGNOFF_TIMING) --flow $(CORRELATION_DIR) \
	    --out $(CORRELATION_DIR)/correlation.txt
