# ============================================================================
# synth_units.tcl : gatesyn cell count and area of each unit
# ============================================================================

set out_dir [lindex $argv 0]
set flat_log [lindex $argv 1]
file mkdir $out_dir

set_thread_count 4

# The libraries, cell choice, register settings and estimate below must stay
# as in synth.tcl, or the total no longer compares with the flat netlist.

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

foreach macro {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

set_dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* \
    DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set packages [lsort [glob rtl/*_pkg.sv]]
set sources {}
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $packages} { lappend sources $file }
}
read_rtl -top kcf {*}$packages {*}$sources

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each unit keeps the ports of its text and is built in place, so no logic
# crosses a unit border and the two lanes are counted apart.
set unit_modules {
    kcf_input kcf_feature kcf_control kcf_twiddle kcf_lane kcf_turn
    kcf_spectral kcf_kernel kcf_peak kcf_output kcf_csr
}
set_keep_hierarchy -in_place {*}$unit_modules

link_design kcf

set unit_instances {}
foreach instance [get_cells -filter "is_hierarchical == true" *] {
    dict set unit_instances [get_full_name $instance] [get_property $instance ref_name]
}

set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff constraints/kcf_func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set_layout_estimate -figures {leak_price 0.15}
set_clock_gating -cells ICGx2_ASAP7_75t_L

synthesize -effort medium

report_results
report_cell_usage

# ----------------------------------------------------------------------------
# Cells by unit instance
# ----------------------------------------------------------------------------

# Cells of a kept unit are named below its instance, and cells without a
# path belong to the top level.
set groups [concat [dict keys $unit_instances] {top macros}]
foreach group $groups {
    dict set counts $group 0
    dict set areas $group 0.0
}

set cells [get_cells -hierarchical *]
foreach cell $cells {
    set name [get_full_name $cell]
    set slash [string first / $name]
    if {$slash >= 0} {
        set group [string range $name 0 $slash-1]
        if {![dict exists $unit_instances $group]} {
            error "cell $name lies in $group, which is not a unit instance"
        }
    } elseif {[get_property $cell is_macro]} {
        set group macros
    } else {
        set group top
    }
    dict incr counts $group
    dict set areas $group [expr {[dict get $areas $group] + [get_property $cell area]}]
}

set modules [dict merge $unit_instances {top kcf macros fakeram}]
set total_cells [llength $cells]
set total_area 0.0
foreach area [dict values $areas] {
    set total_area [expr {$total_area + $area}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $out_dir/units.txt w]
puts $report [format "%-18s %-14s %8s %10s" instance module cells area_um2]
foreach group $groups {
    puts $report [format "%-18s %-14s %8d %10.1f" \
        $group [dict get $modules $group] [dict get $counts $group] [dict get $areas $group]]
}
puts $report [format "%-18s %-14s %8d %10.1f" total "" $total_cells $total_area]

set flat_text ""
if {[file readable $flat_log]} {
    set channel [open $flat_log]
    set flat_text [read $channel]
    close $channel
}
if {[regexp -line {^kcf cells ([0-9]+)} $flat_text -> flat_cells]} {
    puts $report [format "%-18s %-14s %8d" flat "" $flat_cells]
    puts $report [format "%-18s %-14s %+8d" difference "" [expr {$total_cells - $flat_cells}]]
} else {
    puts $report "flat               no cell count in $flat_log"
}
close $report

puts [format "kcf units: cells %d, area %.1f" $total_cells $total_area]
