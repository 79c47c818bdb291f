# ============================================================================
# eco_route.tcl : route of the changed nets in the scratch layout
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
}

# Every net but the changed ones is special wiring here, so the routers
# see it as fixed metal and route nothing else.
read_def $::env(KCF_ECO_SCRATCH)

# Layers of flow/config.mk
set_routing_layers -signal M2-M7 -clock M5-M7

global_route
detailed_route -output_drc $::env(KCF_ECO_DRC) {*}$::env(KCF_ECO_ROUTE_ARGS)

# Antennas of the routed nets
set block [ord::get_db_block]
set violations 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    incr violations [check_antennas -net [$net getName]]
}
puts "kcf eco: $violations antenna violations on the routed nets"

write_def $::env(KCF_ECO_ROUTED)
if {$violations > 0} {
    error "kcf eco: the route left antenna violations"
}
