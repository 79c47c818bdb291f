# ============================================================================
# route_pre.tcl : routing layers for signals and clocks
# ============================================================================

set_routing_layers -signal M2-M7 -clock M5-M7
