# ============================================================================
# checks.mk : tool commands of the project's own checks
# ============================================================================

ifndef LAYOUT_EXE
include tools/tools.mk
endif

# A check that hangs must fail rather than hold up the sign-off run.
CHECK_TIMEOUT ?= 1800

# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------

# Four states, zero delay, from X
NETLIST_SIM = timeout $(CHECK_TIMEOUT) poppy sim --timescale 1ps/1ps -nospecify \
    --threads $(TOOL_THREADS)

SCAN_SHIFT_SIM = $(NETLIST_SIM) --top scan_shift_tb -I $(CHECK_DIR)/scan_shift \
    $(CHECK_DIR)/liberty_cells.v $(SRAM_MODELS) $(CHECK_NETLIST) tests/netlist/scan_shift_tb.sv

NETLIST_X_SIM = $(NETLIST_SIM) --top netlist_x_tb \
    $(CHECK_DIR)/kit_cells.v $(SRAM_MODELS) $(CHECK_NETLIST) tests/netlist/netlist_x_tb.sv

# ----------------------------------------------------------------------------
# Layout timing
# ----------------------------------------------------------------------------

# One session a corner, with the corner, layout and parasitics in the
# environment
LAYOUT_CHECK = timeout $(CHECK_TIMEOUT) $(LAYOUT_EXE) -threads $(TOOL_THREADS) -no_init -exit

# ----------------------------------------------------------------------------
# Hold buffer classes
# ----------------------------------------------------------------------------

# Reads the routed database itself, on two threads
HOLD_CLASSES_RUN = timeout $(CHECK_TIMEOUT) $(LAYOUT_EXE) -threads 2 -no_init -exit \
    scripts/hold_classes.tcl

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

# Zero-delay netlist run of the power bench. The activity of every net and
# pin below the design's instance is counted from the window's start to the
# end of the run, which the bench ends at the window's end. The design runs
# in two states from a random start, because a four-state run leaves every
# register that no reset or frame has loaded at X, and its toggles uncounted.
IDLE_SIM = $(NETLIST_SIM) --build-threads $(TOOL_THREADS) --top kcf_idle_tb \
    --two-state=random:$(IDLE_SEED) --two-state-module kcf \
    --activity $(IDLE_ACTIVITY) --activity-scope kcf_idle_tb.dut --activity-from $(IDLE_FROM_PS) \
    $(CHECK_DIR)/liberty_cells.v $(SRAM_MODELS) $(IDLE_NETLIST) $(IDLE_BENCH) \
    +mode=$(IDLE_MODE) +window_ps=$(IDLE_FROM_PS)
