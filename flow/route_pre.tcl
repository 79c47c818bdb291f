# ============================================================================
# route_pre.tcl : routing layers for signals and clocks
# ============================================================================

set_routing_layers -signal M2-M7 -clock M5-M7

# ----------------------------------------------------------------------------
# Repair after global routing
# ----------------------------------------------------------------------------

# This stage repairs setup alone, since hold waits for extracted wires (see
# cts_post.tcl).
rename repair_timing_helper kcf_repair_timing_helper
proc repair_timing_helper {args} {
    kcf_repair_timing_helper -setup {*}$args
}
