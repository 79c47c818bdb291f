# ============================================================================
# flow.mk : synthesis, floorplan and placement targets
# ============================================================================

ifndef LAYOUT_EXE
include tools/tools.mk
endif

FLOW_DIR     = build/flow
SYNTH_DIR    = $(CURDIR)/$(FLOW_DIR)/synth
FLOW_WORK    = $(CURDIR)/$(FLOW_DIR)/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/kcf/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/kcf/base
RTL_DIR      = rtl
RTL_FILES    = $(wildcard $(RTL_DIR)/*.sv)

.PHONY: synth floorplan place placed-def check-floorplan equiv layout-picture

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/kcf.v

# The RTL is copied as it was read, so that the proof compares the netlist
# with the same text even if the sources change during a run.
$(SYNTH_DIR)/kcf.v: $(RTL_FILES) constraints/kcf_func.sdc tools/synth.tcl
	rm -rf $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(SYNTH_RUN) $(SYNTH_DIR) $(SYNTH_DIR)/rtl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "^kcf cells" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout through placement
# ----------------------------------------------------------------------------

# The layout flow is told that its netlist is old, so it would keep stages of
# an earlier netlist. A new netlist therefore starts the flow afresh.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/kcf.v constraints/kcf_func.sdc
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/kcf.v $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/kcf_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(LAYOUT_FLOW) floorplan

place: $(FLOW_RESULTS)/1_2_yosys.v
	$(LAYOUT_FLOW) place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) placed-def check-floorplan

# ----------------------------------------------------------------------------
# Placed design and its checks
# ----------------------------------------------------------------------------

placed-def: $(FLOW_DIR)/kcf_placed.def

$(FLOW_DIR)/kcf_placed.def: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOW_DIR)
	KCF_FLOW_RESULTS=$(FLOW_RESULTS) KCF_OUT=$(FLOW_DIR) TAP_CELL=TAPCELL_ASAP7_75t_L \
	    $(LAYOUT_RUN) scripts/write_placed.tcl

check-floorplan: $(FLOW_DIR)/kcf_placed.def
	FLOW_HOME=$(FLOW_HOME) KCF_DEF=$(FLOW_DIR)/kcf_placed.def KCF_CONFIG=flow/config.mk \
	    KCF_FLOORPLAN_RECORD=$(FLOW_REPORTS)/kcf_floorplan.txt $(LAYOUT_RUN) scripts/check_targets.tcl

layout-picture: $(FLOW_DIR)/kcf_placed.def
	FLOW_HOME=$(FLOW_HOME) KCF_DEF=$(FLOW_DIR)/kcf_placed.def KCF_OUT=$(FLOW_DIR) $(VIEW_RUN) scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

equiv: $(FLOW_DIR)/kcf_placed.def
	$(EQUIV_RUN) $(FLOW_DIR)/equiv $(FLOW_DIR)/kcf_placed.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl
