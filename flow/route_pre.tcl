# ============================================================================
# route_pre.tcl : routing layers for signals and clocks
# ============================================================================

set_routing_layers -signal M2-M7 -clock M5-M7

# ----------------------------------------------------------------------------
# Repair after global routing
# ----------------------------------------------------------------------------

# This stage repairs setup alone. Its estimates put the SRAM clock pins 30 to
# 35 ps later than extraction does, so hold repaired here over-buffered the
# SRAM inputs, and added 1,800 to 4,000 buffers to the 5,300 that the tree
# stage had placed. The repair on the extracted routed wires mends the hold
# misses that are left.
rename repair_timing_helper kcf_repair_timing_helper
proc repair_timing_helper {args} {
    kcf_repair_timing_helper -setup {*}$args
}
