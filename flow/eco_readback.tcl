# ============================================================================
# eco_readback.tcl : netlist, DRC, antennas and opens of the spliced layout
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(KCF_ECO_DEF)

write_verilog $::env(KCF_ECO_VERILOG)

# Antennas of the changed nets
set block [ord::get_db_block]
set violations 0
set list [open $::env(KCF_ECO_NETS)]
foreach name [split [read $list] \n] {
    set name [string trim [lindex [split $name #] 0]]
    if {$name eq ""} continue
    incr violations [check_antennas -net $name]
}
close $list
puts "kcf eco: $violations antenna violations on the changed nets"

# The open binary's checker took more than 12 GB on the whole block, so a
# session that gets no report file checks nothing.
if {[info exists ::env(KCF_ECO_DRC)]} {
    drt::check_drc -output_file $::env(KCF_ECO_DRC)
}

if {$violations > 0} {
    error "kcf eco: antenna violations on the changed nets"
}

# Opens, where the session is given a check for them
if {[info exists ::env(KCF_ECO_WIRING)]} {
    source $::env(KCF_ECO_WIRING)
}
