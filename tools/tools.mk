# ============================================================================
# tools.mk : tool commands for synthesis, layout and proofs
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
TOOL_THREADS   ?= 4

SYNTH_RUN       = FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl
SYNTH_UNITS_RUN = FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth_units.tcl
SYNTH_REF       = gatesyn ref
LAYOUT_EXE      = /usr/local/bin/laypnr
LAYOUT_RUN      = $(LAYOUT_EXE) -threads $(TOOL_THREADS) -no_init -exit
VIEW_RUN        = QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_init -exit
EXTRACT_RUN     = openroad -threads $(TOOL_THREADS) -no_init -exit
EQUIV_RUN       = tools/equiv.sh
MUTANT_EQUIV_RUN = env FLOW_HOME=$(FLOW_HOME) TOOL_THREADS=$(TOOL_THREADS) tools/mutant_equiv.sh

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

# Repair on the routed wires, a step of the router's own
ROUTE_ECO = tools/route_eco.tcl

# Tree repair of the layout tool's own, called by the clock tree hook
TREE_REPAIR = tools/tree_repair.tcl

# Estimate settings of the layout tool, read by the clock tree and global
# route hooks
ESTIMATE_SETTINGS = tools/estimate.tcl

# Timer settings of the layout tool, read by every stage as it loads the
# design and by the correlation session
TIMING_SETTINGS = tools/timing.tcl

# Hold repair that pads no end already meeting its margin, for the removal
# stage's repair on sign-off's parasitics, which must mend only the ends
# that are short
HOLD_MISSED_ARGS = -hold_missed_only

# Router option of the ECO route, where every other net is held: antenna
# violations are mended by metal bridges alone, never by diodes or other
# cells, which a metal-only ECO cannot add
ECO_ROUTE_ARGS = -bridge_antennas

# The layout tool's own check for opens, which the read-back of the spliced
# ECO layout sources: neither DRC nor the netlist shows a net left unrouted
ECO_WIRING_CHECK = tools/eco_wiring.tcl

# The flow reads the synthesized netlist, so its own synthesis step is never
# run. Naming its outputs as old keeps make from calling it.
LAYOUT_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) \
    OPENROAD_EXE=$(LAYOUT_EXE) \
    NUM_CORES=$(TOOL_THREADS) \
    KCF_ROOT=$(CURDIR) \
    KCF_SYNTH_DIR=$(SYNTH_DIR) \
    POST_DETAIL_ROUTE_TCL=$(CURDIR)/$(ROUTE_ECO) \
    KCF_TREE_REPAIR=$(CURDIR)/$(TREE_REPAIR) \
    KCF_ESTIMATE_TCL=$(CURDIR)/$(ESTIMATE_SETTINGS) \
    PLATFORM_TCL=$(CURDIR)/$(TIMING_SETTINGS) \
    KCF_EXTRACT_RUN='$(EXTRACT_RUN)' \
    KCF_HOLD_MISSED_ARGS='$(HOLD_MISSED_ARGS)' \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*' \
    -o $(FLOW_RESULTS)/1_2_yosys.v \
    -o $(FLOW_RESULTS)/1_2_yosys.sdc

# ----------------------------------------------------------------------------
# Unit sizes
# ----------------------------------------------------------------------------

# Synthesis with each unit kept, for the size of each. The flat count is read
# from the log of the last synthesis, which is not run again.
UNITS_DIR = build/synth_units

.PHONY: synth-units

synth-units:
	mkdir -p $(UNITS_DIR)
	$(SYNTH_UNITS_RUN) $(UNITS_DIR) build/flow/synth/synth.log > $(UNITS_DIR)/synth_units.log 2>&1 || (tail -20 $(UNITS_DIR)/synth_units.log; exit 1)
	cat $(UNITS_DIR)/units.txt
