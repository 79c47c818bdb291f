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
