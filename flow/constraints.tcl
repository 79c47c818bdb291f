# ============================================================================
# constraints.tcl : functional constraints as the flow times them
# ============================================================================

# The constraints of the specification, read after the tree is built, so
# that the port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(KCF_SDC_FILE)
set_propagated_clock [all_clocks]

# The reset input reaches clock gate enables across the die, whose clock pins
# sit early in the tree, and the read multiplexer of the register interface.
# Repair grows its tree and logic only until they meet the budget, so the
# reset was the block's worst path. Repair and the later stages therefore
# work to a budget this much tighter on rst_n than the specification's
# 421 ps, so that the routed block keeps that margin.
# The repair on routed wires takes the specification's budget (run 73).
set reset_margin_ps [expr {[info exists ::kcf_reset_margin_ps] ? $::kcf_reset_margin_ps : 40}]
set_input_delay {*}$core_clock -max [expr {421 + $reset_margin_ps}] [get_ports rst_n]
