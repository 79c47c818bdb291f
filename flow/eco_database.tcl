# ============================================================================
# eco_database.tcl : database of the spliced ECO layout
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(KCF_ECO_DEF)
write_db $::env(KCF_ECO_ODB)
