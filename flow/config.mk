# ============================================================================
# config.mk : layout flow settings for kcf on ASAP7
# ============================================================================

export DESIGN_NAME     = kcf
export DESIGN_NICKNAME = kcf
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(KCF_SYNTH_DIR)/kcf.v
export SDC_FILE            = $(KCF_ROOT)/constraints/kcf_func.sdc
export KCF_SDC_FILE        = $(KCF_ROOT)/constraints/kcf_func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT first, so flops, taps, ties and hold buffers are LVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

KCF_MACROS = fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64

export ADDITIONAL_LEFS = $(foreach m,$(KCF_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(KCF_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export KCF_UTILIZATION     = 54
export KCF_CORE_MARGIN     = 1.08

# Release 1.0's outline, 366.66 x 183.33 um, is held by its 671 core rows.
export KCF_CORE_ROWS       = 671
export PRE_FLOORPLAN_TCL   = $(KCF_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(KCF_ROOT)/flow/scan_swap.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export PLACE_PINS_ARGS     = -exclude bottom:*

export MACRO_PLACEMENT_TCL = $(KCF_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(KCF_ROOT)/flow/taps.tcl
export PDN_TCL             = $(KCF_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(KCF_ROOT)/flow/check_flow.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.62
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KCF_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(KCF_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(KCF_ROOT)/flow/spares.tcl
export DETAIL_PLACEMENT_ARGS         = -max_displacement {500 100}

# Spare groups 26 um apart keep every site within 30 um (Manhattan) of one.
export KCF_SPARE_PITCH               = 26

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is held to 60 ps of the 80 ps skew budget, the rest being left
# for routing. The rule on the clock wires is applied after the tree. The
# tree is built of SLVT buffers, because with LVT ones its insertion grew by
# 60 ps and the reset missed the clock gate enables, whose clock pins lie
# early in the tree, by 96 ps (run 52).
KCF_CLOCK_BUFFERS = $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)

export PRE_CTS_TCL            = $(KCF_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(KCF_ROOT)/flow/cts_post.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -max_skew 60 -apply_ndr none -no_inverters \
                                -buf_list {$(KCF_CLOCK_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The SRAM views need about 50 ps of hold at every corner.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(KCF_ROOT)/flow/route_pre.tcl
export PRE_FINAL_REPORT_TCL  = $(KCF_ROOT)/flow/final_pre.tcl
