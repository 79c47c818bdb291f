# ============================================================================
# flow.mk : layout flow from synthesis to GDS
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

.PHONY: synth floorplan place placed-def check-floorplan equiv layout-picture \
        cts grt route finish layout final-equiv routed-picture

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
# an earlier netlist. A netlist or constraints of new content therefore start
# the flow afresh, and the same content keeps every stage.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/kcf.v constraints/kcf_func.sdc
	if ! cmp -s $(SYNTH_DIR)/kcf.v $@ || ! cmp -s constraints/kcf_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc; then \
	    rm -rf $(FLOW_WORK) && mkdir -p $(FLOW_RESULTS) && \
	    cp $(SYNTH_DIR)/kcf.v $@ && cp constraints/kcf_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc; \
	fi

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(LAYOUT_FLOW) floorplan

place: $(FLOW_RESULTS)/3_place.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) placed-def check-floorplan

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------

# The layout flow goes by file times and does not see its hook scripts. Each
# stage therefore has a sum of its scripts, rewritten only when their content
# changes, and a changed sum clears the stage before it is run again.
STAMP_DIR = $(FLOW_DIR)/stamps

INPUTS_place  = flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/kcf_pins.csv flow/taps.tcl \
                flow/pdn.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/check_flow.tcl flow/spares.tcl flow/kcf_spares.csv \
                constraints/kcf_func.sdc $(TIMING_SETTINGS)
INPUTS_cts    = flow/cts_pre.tcl flow/gate_clone.tcl flow/cts_post.tcl flow/scan_restitch.tcl flow/constraints.tcl tools/tools.mk \
                $(TREE_REPAIR) $(ESTIMATE_SETTINGS)
INPUTS_grt    = flow/route_pre.tcl $(ESTIMATE_SETTINGS)
INPUTS_route  = $(ROUTE_ECO) flow/hold_trim.tcl flow/reset_gates.tcl flow/extract.tcl flow/constraints.tcl constraints/kcf_shift.sdc
INPUTS_finish = flow/final_pre.tcl

$(STAMP_DIR)/%.sum: FORCE
	mkdir -p $(STAMP_DIR)
	sha256sum $(INPUTS_$*) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_2_yosys.v $(STAMP_DIR)/place.sum
	$(LAYOUT_FLOW) clean_floorplan clean_place
	$(LAYOUT_FLOW) place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMP_DIR)/cts.sum
	$(LAYOUT_FLOW) clean_cts
	$(LAYOUT_FLOW) cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMP_DIR)/grt.sum
	$(LAYOUT_FLOW) clean_route
	$(LAYOUT_FLOW) grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMP_DIR)/route.sum
	rm -f $(addprefix $(FLOW_RESULTS)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
	$(LAYOUT_FLOW) route

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(STAMP_DIR)/finish.sum
	$(LAYOUT_FLOW) clean_finish
	$(LAYOUT_FLOW) finish

cts:    $(FLOW_RESULTS)/4_cts.odb
grt:    $(FLOW_RESULTS)/5_1_grt.odb
route:  $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

FINAL_DIR   = $(FLOW_DIR)/final
FINAL_FILES = $(foreach ext,odb def v spef sdc gds,$(FINAL_DIR)/kcf.$(ext))

layout: $(FINAL_FILES)

$(FINAL_DIR)/kcf.%: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.$* $@

# The spare groups are ringed on the routed picture, and mapped by region.
SPARE_MAP_LEFS = $(foreach macro,fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64, \
                     $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

routed-picture: $(FINAL_DIR)/kcf.def
	FLOW_HOME=$(FLOW_HOME) KCF_DEF=$(FINAL_DIR)/kcf.def KCF_PICTURE=$(FLOW_DIR)/kcf_routed.png \
	    $(VIEW_RUN) flow/routed_picture.tcl
	$(PYTHON) scripts/spare_map.py $(FINAL_DIR)/kcf.def --groups $(FLOW_REPORTS)/kcf_spare_groups.txt \
	    --lef $(SPARE_MAP_LEFS) --svg $(FLOW_DIR)/kcf_spares.svg --marks $(FLOW_DIR)/kcf_spares.draw \
	    | tee $(FLOW_DIR)/kcf_spares.txt
	convert $(FLOW_DIR)/kcf_routed.png -draw "$$(cat $(FLOW_DIR)/kcf_spares.draw)" -resize 800x -colors 64 -strip \
	    PNG8:doc/kcf_layout.png
	convert $(FLOW_DIR)/kcf_spares.svg -resize 800x -colors 32 -strip PNG8:doc/kcf_spares.png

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
	$(PYTHON) scripts/check_pins.py $(PIN_CONTRACT) $(FLOW_DIR)/kcf_placed.def

# ----------------------------------------------------------------------------
# Pin contract
# ----------------------------------------------------------------------------

# The pins of release 1.0 are the block's contract. The file is written from
# that release's abstract and committed, and the flow places every pin from it.
PIN_CONTRACT        = flow/kcf_pins.csv
PIN_CONTRACT_COMMIT = 71b977c

.PHONY: pin-contract
pin-contract:
	set -o pipefail; git show $(PIN_CONTRACT_COMMIT):views/kcf.lef | \
	    $(PYTHON) scripts/pin_contract.py - --source "views/kcf.lef of release 1.0 (commit $(PIN_CONTRACT_COMMIT))" \
	    > $(PIN_CONTRACT).new
	mv $(PIN_CONTRACT).new $(PIN_CONTRACT)

layout-picture: $(FLOW_DIR)/kcf_placed.def
	FLOW_HOME=$(FLOW_HOME) KCF_DEF=$(FLOW_DIR)/kcf_placed.def KCF_OUT=$(FLOW_DIR) $(VIEW_RUN) scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Equivalence of the placed and final netlists with the RTL
# ----------------------------------------------------------------------------

equiv: $(FLOW_DIR)/kcf_placed.def
	$(EQUIV_RUN) $(FLOW_DIR)/equiv $(FLOW_DIR)/kcf_placed.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl

# The proof does not pair the clones of a unit gate, which the RTL lacks, so
# it reads a copy in which each clone's loads hang on its gate. The copy is
# written only if every clone computes its gate's enable and test enable and
# is clocked from clk through buffers alone.
final-equiv: $(FINAL_DIR)/kcf.v scripts/merge_gate_clones.py
	mkdir -p $(FLOW_DIR)/final_merged
	$(PYTHON) scripts/merge_gate_clones.py $(FINAL_DIR)/kcf.v $(FLOW_DIR)/final_merged/kcf.v $(CELL_LIBERTY)
	$(EQUIV_RUN) $(FLOW_DIR)/final_equiv $(FLOW_DIR)/final_merged/kcf.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR   = build/handoff
NLDM_DIR      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS    = $(wildcard $(NLDM_DIR)/fakeram7_2048x39.lib $(NLDM_DIR)/fakeram7_256x256.lib \
                           $(NLDM_DIR)/fakeram_256x128.lib $(NLDM_DIR)/fakeram_256x64.lib)
corner_libs   = $(wildcard $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT, \
                    $(NLDM_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*))) $(MACRO_LIBS)
HANDOFF_FILES = $(foreach ext,gds v spef,$(HANDOFF_DIR)/kcf.$(ext)) \
                $(HANDOFF_DIR)/kcf.lef $(foreach corner,SS TT FF,$(HANDOFF_DIR)/kcf_$(corner).lib) \
                $(HANDOFF_DIR)/kcf_func.sdc $(HANDOFF_DIR)/kcf_shift.sdc $(HANDOFF_DIR)/kcf_sram_power.csv

.PHONY: handoff
handoff: $(HANDOFF_FILES) compare-views

$(foreach ext,gds v spef,$(HANDOFF_DIR)/kcf.$(ext)): $(HANDOFF_DIR)/kcf.%: $(FINAL_DIR)/kcf.%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/kcf_%.sdc: constraints/kcf_%.sdc
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The specification's figure of each SRAM beside the Liberty power that the
# sign-off power check adds to it, from the last whole sign-off run
SIGNOFF_POWER = build/signoff/kcf/power/instances.tsv

$(HANDOFF_DIR)/kcf_sram_power.csv: signoff/kcf.limits.toml $(SIGNOFF_POWER) scripts/sram_power.py
	mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/sram_power.py signoff/kcf.limits.toml $(SIGNOFF_POWER) > $@

# A timing model counts the input driver into every arc, so the views are
# written from the functional constraints without their driving cells.
$(HANDOFF_DIR)/kcf_views.sdc: constraints/kcf_func.sdc
	mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $< > $@

# One session for each corner. The slow one also writes the abstract.
$(HANDOFF_DIR)/kcf.lef: $(HANDOFF_DIR)/kcf_SS.lib

# The session also measures the insertion delay of the port registers, which
# then replaces the model's tree arcs of each clock pin.
$(HANDOFF_DIR)/kcf_%.lib: $(FINAL_DIR)/kcf.odb $(FINAL_DIR)/kcf.spef $(HANDOFF_DIR)/kcf_views.sdc flow/views.tcl \
                          flow/port_registers.tcl scripts/tree_arcs.py
	KCF_CORNER=$* KCF_OUT=$(HANDOFF_DIR) KCF_LIBS="$(call corner_libs,$*)" KCF_ODB=$(FINAL_DIR)/kcf.odb \
	    KCF_SPEF=$(FINAL_DIR)/kcf.spef KCF_VIEW_SDC=$(HANDOFF_DIR)/kcf_views.sdc KCF_LEF=$(if $(filter SS,$*),1,0) \
	    $(LAYOUT_RUN) flow/views.tcl > $(HANDOFF_DIR)/views_$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/views_$*.log; exit 1)
	test -s $@
	$(PYTHON) scripts/tree_arcs.py $@ $(HANDOFF_DIR)/kcf_$*_tree.txt >> $(HANDOFF_DIR)/views_$*.log 2>&1 || \
	    (tail -5 $(HANDOFF_DIR)/views_$*.log; rm -f $@; exit 1)
	sed -i '1s|^/\*.*\*/$$|/* $(VIEW_HEADER) */|' $@
	if [ $* = SS ]; then sed -i '1s|^#.*$$|# $(VIEW_HEADER)|' $(HANDOFF_DIR)/kcf.lef; fi
	head -1 $@ | grep -qF '$(VIEW_HEADER)'

# ----------------------------------------------------------------------------
# Views against flat timing
# ----------------------------------------------------------------------------

# The ports are timed with the view as a cell of a generated top and flat,
# setup at SS and hold at FF, each session with one corner alone. Both read
# the constraints that the views were written from.
COMPARE_DIR     = build/compare_views
COMPARE_SDC     = $(HANDOFF_DIR)/kcf_views.sdc
COMPARE_VIEW_SS = $(HANDOFF_DIR)/kcf_SS.lib
COMPARE_VIEW_FF = $(HANDOFF_DIR)/kcf_FF.lib

compare_session = KCF_TIMING=$(1) KCF_CORNER=$(2) KCF_LIBS="$(call corner_libs,$(2))" KCF_SDC=$(COMPARE_SDC) \
    KCF_VIEW_LIB=$(COMPARE_VIEW_$(2)) KCF_TOP=$(COMPARE_DIR)/kcf_top.v \
    KCF_ODB=$(FINAL_DIR)/kcf.odb KCF_SPEF=$(FINAL_DIR)/kcf.spef \
    $(LAYOUT_CHECK) scripts/view_timing.tcl > $(COMPARE_DIR)/$(1)_$(2).log 2>&1 || status=1;

.PHONY: compare-views
compare-views: $(COMPARE_VIEW_SS) $(COMPARE_VIEW_FF) $(COMPARE_SDC) $(FINAL_DIR)/kcf.odb $(FINAL_DIR)/kcf.spef
	rm -rf $(COMPARE_DIR)
	mkdir -p $(COMPARE_DIR)
	$(PYTHON) scripts/compare_views.py top $(COMPARE_VIEW_SS) $(COMPARE_VIEW_FF) > $(COMPARE_DIR)/kcf_top.v
	status=0; \
	$(call compare_session,view,SS) $(call compare_session,flat,SS) \
	$(call compare_session,view,FF) $(call compare_session,flat,FF) \
	$(PYTHON) scripts/compare_views.py compare $(COMPARE_DIR) --sdc $(COMPARE_SDC) | tee $(COMPARE_DIR)/compare.txt; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The abstract and the timing views are committed in views/, and the sign-off
# command compares them with the ones built from the routed layout.
VIEW_HEADER = Generated by make views (flow/views.tcl) from the routed layout; do not edit
VIEW_FILES  = kcf.lef kcf_SS.lib kcf_TT.lib kcf_FF.lib

.PHONY: views update-views
views: $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES))

update-views: views
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES)) views/

# ----------------------------------------------------------------------------
# Refusal of the hold buffer removal
# ----------------------------------------------------------------------------

# The removal stage is run again on the routed design with a removal that
# breaks shift hold alone, and must refuse it.
REFUSAL_DIR = $(CURDIR)/$(FLOW_DIR)/refusal
REFUSAL_LOG = $(FLOW_WORK)/logs/asap7/kcf/base/trim_refusal.log

.PHONY: trim-refusal
trim-refusal: $(FLOW_RESULTS)/5_2_route.odb
	rm -rf $(REFUSAL_DIR)
	-$(LAYOUT_FLOW) KCF_REFUSAL_DIR=$(REFUSAL_DIR) RUN_SCRIPT=$(CURDIR)/flow/trim_refusal.tcl \
	    RUN_LOG_NAME_STEM=trim_refusal run > /dev/null
	grep -E "^kcf (refusal|trim)|hold at FF|refused" $(REFUSAL_LOG)
	grep -q "kcf trim: refused, shift hold" $(REFUSAL_LOG)
	! grep -q "refused.*func hold\|the stage did not refuse" $(REFUSAL_LOG)
