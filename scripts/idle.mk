# ============================================================================
# idle.mk : block power at idle and within a frame
# ============================================================================

ifndef SRAM_MODELS
include scripts/checks.mk
endif

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

IDLE_DIR           ?= build/idle_power
IDLE_NETLIST       ?= build/flow/final/kcf.v
IDLE_ODB           ?= build/flow/final/kcf.odb
IDLE_SPEF          ?= build/signoff/kcf/parasitics/TT.spef
IDLE_SDC           ?= constraints/kcf_func.sdc
IDLE_MAX_MW        ?= 5.0
IDLE_ANNOTATED_PCT ?= 99
IDLE_SCOPE         ?= kcf_idle_tb/dut
IDLE_BENCH         ?= tb/power/kcf_idle_tb.sv
IDLE_SEED          ?= 1

# Each window is the 10,000 clk cycles after its start cycle. The bench
# fails if the initialising frame ends less than 1,000 cycles before the idle
# window (it ended at cycle 19,081 in the final layout of release 1.0), and
# if the busy window does not lie inside that frame.
IDLE_PERIOD_PS     = 842
IDLE_START         ?= 21000
BUSY_START         ?= 4600

.PHONY: idle-power busy-power

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The window opens a quarter period before the rising edge of its first
# cycle, away from every clock edge.
$(IDLE_DIR)/idle.saif: IDLE_WINDOW_START = $(IDLE_START)
$(IDLE_DIR)/busy.saif: IDLE_WINDOW_START = $(BUSY_START)

$(IDLE_DIR)/%.saif: IDLE_MODE     = $*
$(IDLE_DIR)/%.saif: IDLE_ACTIVITY = $@
$(IDLE_DIR)/%.saif: IDLE_FROM_PS  = $(shell expr $(IDLE_WINDOW_START) \* $(IDLE_PERIOD_PS) + $(IDLE_PERIOD_PS) / 4)

$(IDLE_DIR)/%.saif: $(IDLE_NETLIST) $(IDLE_BENCH) $(CHECK_DIR)/liberty_cells.v $(SRAM_MODELS)
	mkdir -p $(IDLE_DIR)
	rm -f $@
	$(IDLE_SIM) > $(IDLE_DIR)/$*_sim.log 2>&1 || (tail -20 $(IDLE_DIR)/$*_sim.log; rm -f $@; exit 1)
	grep "^kcf window: " $(IDLE_DIR)/$*_sim.log
	grep -q "^kcf window: PASS$$" $(IDLE_DIR)/$*_sim.log || (rm -f $@; exit 1)

# ----------------------------------------------------------------------------
# Power, typical corner
# ----------------------------------------------------------------------------

POWER_ENV = FLOW_HOME=$(FLOW_HOME) KCF_ODB=$(IDLE_ODB) KCF_SDC=$(IDLE_SDC) \
            KCF_PARASITICS=$(IDLE_SPEF) KCF_SCOPE=$(IDLE_SCOPE) \
            KCF_ANNOTATED_PCT=$(IDLE_ANNOTATED_PCT)

idle-power: $(IDLE_DIR)/idle.saif
	$(POWER_ENV) KCF_LABEL=idle KCF_LIMIT_MW=$(IDLE_MAX_MW) KCF_ACTIVITY=$< \
	    KCF_TABLE=$(IDLE_DIR)/idle.txt $(LAYOUT_CHECK) scripts/idle_power.tcl > $(IDLE_DIR)/idle_power.log 2>&1; \
	status=$$?; \
	grep -E "^kcf idle|^Error" $(IDLE_DIR)/idle_power.log; \
	exit $$status

# A reference for the idle figure, with no limit of its own
busy-power: $(IDLE_DIR)/busy.saif
	$(POWER_ENV) KCF_LABEL=busy KCF_LIMIT_MW= KCF_ACTIVITY=$< \
	    KCF_TABLE=$(IDLE_DIR)/busy.txt $(LAYOUT_CHECK) scripts/idle_power.tcl > $(IDLE_DIR)/busy_power.log 2>&1; \
	status=$$?; \
	grep -E "^kcf busy|^Error" $(IDLE_DIR)/busy_power.log; \
	exit $$status

# The idle figure is a target of the block, checked with the other own checks
own-checks: idle-power
