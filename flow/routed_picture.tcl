# ============================================================================
# routed_picture.tcl : picture of the routed layout
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(KCF_DEF)

# Supply straps and signal wires would cover the cells, so only the clock
# wiring is drawn over them.
set hidden {Nets/Power Nets/Ground Nets/Signal {Instances/Physical/Fill cell} Layers/M8 Layers/V8
            Layers/M9 Layers/V7 Misc/Instances/Names}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

# The die alone, so that the spare groups can be marked on it
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -width 2700 -area $area {*}$options $::env(KCF_PICTURE)
