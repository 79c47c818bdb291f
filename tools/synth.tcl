# ============================================================================
# synth.tcl : gatesyn synthesis of kcf at the slow corner
# ============================================================================

set out_dir [lindex $argv 0]
set rtl_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl"}]
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {L SL} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}

# Macro views are in ns, so they are read after the cells set the unit in ps.
foreach macro {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# Flops map to DFFHQN only, which has the SDFH scan twin that the floorplan
# swaps in. DFFHQx4 and the asynchronous flop have none. Sequential cells and
# the clock gates stay in LVT, so the SLVT share is spent on logic alone.
set_dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* \
    DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set packages [lsort [glob $rtl_dir/*_pkg.sv]]
set sources {}
foreach file [lsort [glob $rtl_dir/*.sv]] {
    if {$file ni $packages} { lappend sources $file }
}
read_rtl -top kcf {*}$packages {*}$sources

# Registers keep their names for the sign-off register check and eqcheck,
# and never hold their complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design kcf

# The gate wrappers that are always enabled would otherwise be removed.
set_dont_touch [get_cells -hierarchical *u_icg]

# The revision bits must reach the read multiplexer as nets from their tie
# cells, so that a respin changes them in metal alone.
set_dont_touch [get_cells -hierarchical *u_revision*u_tie]

read_sdc -read_dir /opt/signoff constraints/kcf_func.sdc

# ----------------------------------------------------------------------------
# Clock gates of the register banks
# ----------------------------------------------------------------------------

# Every register enable of the RTL becomes an LVT clock gate behind the unit
# gate of its module, in place of a feedback multiplexer on a running clock.
# The gates come out with their test enable tied low, and the scan step of the
# layout moves it to scan_en.
set_clock_gating -cells ICGx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# SLVT twins count 15% larger than they are, which keeps their share below
# the 32% limit on designs whose critical paths are mostly arithmetic.
set_layout_estimate -figures {leak_price 0.15}

synthesize -effort medium -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/kcf.v
write_register_record $out_dir/registers.txt

report_results
report_cell_usage
report_checks -path_count 5 -digits 1 > $out_dir/paths.rpt

set cells [get_cells -hierarchical *]
set slvt_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL" *]
set cell_count [llength $cells]
set slvt_share [expr {100.0 * [llength $slvt_cells] / max(1, $cell_count)}]
puts [format "kcf cells %d, SLVT %.1f%%" $cell_count $slvt_share]

set report [open $out_dir/cells.txt w]
puts $report [format "cells %d\nslvt_pct %.1f" $cell_count $slvt_share]
close $report

if {$slvt_share > 32.0} {
    error [format "SLVT share %.1f%% is over the 32%% limit" $slvt_share]
}
