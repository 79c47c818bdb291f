# ============================================================================
# eco.mk : metal-only ECOs on the release's routed layout
# ============================================================================

# make eco ECO=NAME applies eco/NAME/ to a copy of the routed layout that
# make builds from the committed files, and signs the result off with
# signoff/kcf_eco_NAME.toml.
ECO        ?=
ECO_SRC     = eco/$(ECO)
ECO_DIR     = build/eco/$(ECO)
ECO_REACH   = 30
ECO_CONFIG  = signoff/kcf_eco_$(ECO).toml
ECO_RELEASE = $(SYNTH_DIR)/kcf.v
ECO_LIBERTY = $(CELL_LIBERTY) $(MACRO_LIBS)

.PHONY: eco eco-layout eco-views eco-signoff eco-refusal

eco: eco-layout eco-views eco-idle eco-signoff

ifneq ($(filter-out eco-refusal,$(filter eco eco-%,$(MAKECMDGOALS))),)
ifeq ($(ECO),)
$(error make eco needs ECO=NAME, a folder of eco/)
endif
endif

eco-layout: $(ECO_DIR)/final/kcf.gds $(ECO_DIR)/final/kcf.spef $(ECO_DIR)/reference/equiv.ok

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the benches
# ----------------------------------------------------------------------------

ECO_SOURCES = $(RTL_FILES) $(wildcard rtl/models/*.sv) $(wildcard tb/*.sv tb/power/*.sv) design.json

$(ECO_DIR)/src/patched: $(ECO_SOURCES) $(wildcard $(ECO_SRC)/*.patch)
	test -f $(ECO_SRC)/changes.txt
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl tb design.json $(ECO_DIR)/src/
	for patch in $(wildcard $(ECO_SRC)/*.patch); do patch -s -p1 -d $(ECO_DIR)/src < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO_DIR)/src/design.json $(ECO_DIR)/src > $(ECO_DIR)/design.json
	touch $@

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------

# The release netlist with the fan-in cones of the changed registers and
# outputs from a synthesis of the patched RTL, so that the unchanged lanes
# are compared with themselves at sign-off
$(ECO_DIR)/synth/kcf.v: $(ECO_DIR)/src/patched constraints/kcf_func.sdc tools/synth.tcl
	mkdir -p $(ECO_DIR)/synth
	$(SYNTH_RUN) $(ECO_DIR)/synth $(ECO_DIR)/src/rtl > $(ECO_DIR)/synth/synth.log 2>&1 || \
	    (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)
	grep -E "^kcf cells" $(ECO_DIR)/synth/synth.log

$(ECO_DIR)/reference/kcf.v: $(ECO_RELEASE) $(ECO_DIR)/synth/kcf.v $(ECO_DIR)/apply/spares.txt scripts/eco_reference.py
	mkdir -p $(ECO_DIR)/reference
	awk '$$1 == "endpoint" { print $$2, $$3 }' $(ECO_SRC)/changes.txt > $(ECO_DIR)/reference/endpoints.txt
	awk 'NR == FNR { spare[$$1] = $$2; next } $$1 == "endpoint" && $$4 != "" { print $$3, "=", spare[$$4] }' \
	    $(ECO_DIR)/apply/spares.txt $(ECO_SRC)/changes.txt > $(ECO_DIR)/reference/renames.txt
	set -o pipefail; $(PYTHON) scripts/eco_reference.py $(ECO_RELEASE) $(ECO_DIR)/synth/kcf.v \
	    --endpoints $(ECO_DIR)/reference/endpoints.txt --rename $(ECO_DIR)/reference/renames.txt \
	    $(addprefix --lib ,$(ECO_LIBERTY)) -o $@ | tee $(ECO_DIR)/reference/reference.txt

# Proved against the patched RTL before it serves as the reference
$(ECO_DIR)/reference/equiv.ok: $(ECO_DIR)/reference/kcf.v
	$(EQUIV_RUN) $(ECO_DIR)/reference/equiv $< - $(ECO_DIR)/src/rtl
	touch $@

# ----------------------------------------------------------------------------
# Connections and routing
# ----------------------------------------------------------------------------

ECO_START = $(FINAL_DIR)/kcf.odb

$(ECO_DIR)/apply/spares.txt: $(ECO_START) $(ECO_SRC)/changes.txt flow/eco_apply.tcl flow/kcf_spares.csv
	rm -rf $(ECO_DIR)/apply && mkdir -p $(ECO_DIR)/apply
	KCF_ROOT=$(CURDIR) KCF_ECO_ODB=$(ECO_START) KCF_ECO_CHANGES=$(ECO_SRC)/changes.txt KCF_ECO_NAME=$(ECO) \
	    KCF_ECO_REACH=$(ECO_REACH) KCF_ECO_OUT=$(ECO_DIR)/apply \
	    $(LAYOUT_RUN) flow/eco_apply.tcl > $(ECO_DIR)/apply/apply.log 2>&1 || (tail -20 $(ECO_DIR)/apply/apply.log; exit 1)
	grep "^kcf eco" $(ECO_DIR)/apply/apply.log

ECO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ECO_LEFS    = $(ECO_LEF_DIR)/asap7_tech_1x_201209.lef \
              $(ECO_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
              $(ECO_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Every other net is special wiring in a scratch layout, so the router moves
# none of it, and the changed nets' wiring is spliced into the patched DEF.
$(ECO_DIR)/route/scratch.def: $(ECO_DIR)/apply/spares.txt scripts/eco_hold.py
	rm -rf $(ECO_DIR)/route && mkdir -p $(ECO_DIR)/route
	$(PYTHON) scripts/eco_hold.py hold $(ECO_DIR)/apply/changed.def $(ECO_DIR)/apply/nets.txt --lef $(ECO_LEFS) -o $@

$(ECO_DIR)/route/routed.def: $(ECO_DIR)/route/scratch.def flow/eco_route.tcl
	FLOW_HOME=$(FLOW_HOME) KCF_ECO_SCRATCH=$< KCF_ECO_DRC=$(ECO_DIR)/route/route_drc.rpt \
	    KCF_ECO_ROUTE_ARGS='$(ECO_ROUTE_ARGS)' KCF_ECO_ROUTED=$@.new \
	    $(LAYOUT_RUN) flow/eco_route.tcl > $(ECO_DIR)/route/route.log 2>&1 || (tail -20 $(ECO_DIR)/route/route.log; exit 1)
	test ! -s $(ECO_DIR)/route/route_drc.rpt
	$(PYTHON) scripts/eco_hold.py compare $< $@.new --lef $(firstword $(ECO_LEFS)) \
	    --expect $(ECO_DIR)/apply/nets.txt > $(ECO_DIR)/route/held.txt || (cat $(ECO_DIR)/route/held.txt; exit 1)
	mv $@.new $@

$(ECO_DIR)/route/kcf.def: $(ECO_DIR)/route/routed.def
	$(PYTHON) scripts/eco_hold.py splice $(ECO_DIR)/apply/changed.def $< $(ECO_DIR)/apply/nets.txt -o $@

# The nets whose wiring differs from the release are exactly the changed
# ones, and the spliced layout reads back with no DRC fault and no open.
$(ECO_DIR)/route/checked: $(ECO_DIR)/route/kcf.def flow/eco_readback.tcl
	set -o pipefail; $(PYTHON) scripts/eco_hold.py compare $(FINAL_DIR)/kcf.def $< \
	    --expect $(ECO_DIR)/apply/nets.txt | tee $(ECO_DIR)/route/compare.txt
	FLOW_HOME=$(FLOW_HOME) KCF_ECO_DEF=$< KCF_ECO_NETS=$(ECO_DIR)/apply/nets.txt \
	    KCF_ECO_VERILOG=$(ECO_DIR)/route/kcf.v KCF_ECO_DRC=$(ECO_DIR)/route/drc.rpt KCF_ECO_WIRING=$(ECO_WIRING_CHECK) \
	    $(LAYOUT_RUN) flow/eco_readback.tcl > $(ECO_DIR)/route/readback.log 2>&1 || (tail -20 $(ECO_DIR)/route/readback.log; exit 1)
	test -f $(ECO_DIR)/route/drc.rpt && test ! -s $(ECO_DIR)/route/drc.rpt
	grep "^kcf eco" $(ECO_DIR)/route/readback.log
	touch $@

# A change that the spares within reach cannot make must be refused, and
# nothing written.
ECO_REFUSED = tests/cases/eco_refused/changes.txt

eco-refusal: $(ECO_START) $(ECO_REFUSED) flow/eco_apply.tcl
	rm -rf build/eco/refusal && mkdir -p build/eco/refusal
	-KCF_ROOT=$(CURDIR) KCF_ECO_ODB=$(ECO_START) KCF_ECO_CHANGES=$(ECO_REFUSED) KCF_ECO_NAME=refusal \
	    KCF_ECO_REACH=$(ECO_REACH) KCF_ECO_OUT=build/eco/refusal \
	    $(LAYOUT_RUN) flow/eco_apply.tcl > build/eco/refusal/apply.log 2>&1
	grep "^kcf eco: spare\|refused" build/eco/refusal/apply.log
	grep -q "kcf eco: refused" build/eco/refusal/apply.log
	test ! -f build/eco/refusal/changed.def

# ----------------------------------------------------------------------------
# Final layout, parasitics, GDS
# ----------------------------------------------------------------------------

# The spliced layout becomes the filled database of a flow variant of its
# own, whose final stage writes the database, DEF, netlist and parasitics,
# and whose GDS stage merges the cells as the release's did.
ECO_VARIANT = eco_$(ECO)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/kcf/$(ECO_VARIANT)

$(ECO_DIR)/final/kcf.gds: $(ECO_DIR)/route/checked flow/eco_database.tcl
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/kcf/$(ECO_VARIANT) $(FLOW_WORK)/reports/asap7/kcf/$(ECO_VARIANT) \
	    $(FLOW_WORK)/objects/asap7/kcf/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	FLOW_HOME=$(FLOW_HOME) KCF_ECO_DEF=$(ECO_DIR)/route/kcf.def KCF_ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	    $(LAYOUT_RUN) flow/eco_database.tcl > $(ECO_DIR)/route/database.log 2>&1 || (tail -20 $(ECO_DIR)/route/database.log; exit 1)
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report > $(ECO_DIR)/route/final.log 2>&1 || (tail -20 $(ECO_DIR)/route/final.log; exit 1)
	$(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-gds > $(ECO_DIR)/route/gds.log 2>&1 || (tail -20 $(ECO_DIR)/route/gds.log; exit 1)
	mkdir -p $(ECO_DIR)/final
	for ext in odb def v spef sdc gds; do cp $(ECO_RESULTS)/6_final.$$ext $(ECO_DIR)/final/kcf.$$ext || exit 1; done

$(ECO_DIR)/final/kcf.spef: $(ECO_DIR)/final/kcf.gds
	test -s $@

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# One session for each corner, as for the release, from the constraints
# without their driving cells
ECO_VIEWS = $(foreach corner,SS TT FF,$(ECO_DIR)/views/kcf_$(corner).lib)

eco-views: $(ECO_VIEWS)

$(ECO_DIR)/views/kcf_%.lib: $(ECO_DIR)/final/kcf.spef $(HANDOFF_DIR)/kcf_views.sdc flow/views.tcl flow/port_registers.tcl
	mkdir -p $(ECO_DIR)/views
	KCF_CORNER=$* KCF_OUT=$(ECO_DIR)/views KCF_LIBS="$(call corner_libs,$*)" KCF_ODB=$(ECO_DIR)/final/kcf.odb \
	    KCF_SPEF=$(ECO_DIR)/final/kcf.spef KCF_VIEW_SDC=$(HANDOFF_DIR)/kcf_views.sdc KCF_LEF=$(if $(filter SS,$*),1,0) \
	    $(LAYOUT_RUN) flow/views.tcl > $(ECO_DIR)/views/views_$*.log 2>&1 || (tail -20 $(ECO_DIR)/views/views_$*.log; exit 1)
	test -s $@

# ----------------------------------------------------------------------------
# Idle bench
# ----------------------------------------------------------------------------

# The idle bench reads ID, so its patched copy runs on the ECO's netlist,
# as make idle-power runs it on the release's. Sign-off runs the top-level
# bench on RTL and netlist.
.PHONY: eco-idle

eco-idle: $(ECO_DIR)/final/kcf.gds
	$(MAKE) --no-print-directory $(ECO_DIR)/idle/idle.saif IDLE_DIR=$(ECO_DIR)/idle \
	    IDLE_NETLIST=$(ECO_DIR)/final/kcf.v IDLE_BENCH=$(ECO_DIR)/src/tb/power/kcf_idle_tb.sv

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

ECO_SIGNOFF_FLAGS ?=

eco-signoff: eco-layout
	$(SIGNOFF) run $(ECO_CONFIG) --out build/signoff/eco_$(ECO) -j $(JOBS) $(ECO_SIGNOFF_FLAGS)
