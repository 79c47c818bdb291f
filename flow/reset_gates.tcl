# ============================================================================
# reset_gates.tcl : SLVT clock gates where the reset arrives late
# ============================================================================

# The reset reaches the enable of every unit clock gate, whose clock pin sits
# early in the tree, and the repair has no cell left on the slowest branches
# of its tree. Where the routed wires leave such an enable under the setup
# margin at the specification's budget, the gate is taken in SLVT, whose
# enable setup at SS is about 8 ps shorter. Both Vt share one footprint, so
# no wire changes. The gate's clock delay falls by a few ps too, so hold is
# timed again in both modes afterwards. This follows the removal stage and
# uses its session, with sign-off's parasitics and both modes loaded.
set reset_setup_margin 6.0
set reset_hold_margin  5.0

set ::kcf_reset_margin_ps 0
set_mode func
source $::env(KCF_ROOT)/flow/constraints.tcl
unset ::kcf_reset_margin_ps

# Gates short of the margin
set reset_gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_L"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set path [lindex [find_timing_paths -from [get_ports rst_n] -to $enable -path_delay max -scenes slow] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$slack < $reset_setup_margin} {
        lappend reset_gates [list [get_full_name $gate] $slack]
    }
}

foreach entry $reset_gates {
    lassign $entry name slack
    set gate [get_cells $name]
    set master [get_property $gate ref_name]
    set faster [regsub {_L$} $master _SL]
    replace_cell $gate $faster
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set path [lindex [find_timing_paths -from [get_ports rst_n] -to $enable -path_delay max -scenes slow] 0]
    puts [format "kcf reset gates: %s %s to %s, reset setup %.2f to %.2f ps at SS" \
        $name $master $faster $slack [get_property $path slack]]
}

# Both modes again
set reset_after [kcf_trim_worst $scenes]
puts "kcf reset gates: [llength $reset_gates] gates taken in SLVT"
foreach mode {func shift} {
    puts [format "kcf reset gates: %s setup %.2f ps at SS at %s, hold %.2f ps at FF at %s" $mode \
        [dict get $reset_after $mode max] [dict get $reset_after $mode max_end] \
        [dict get $reset_after $mode min] [dict get $reset_after $mode min_end]]
}

set faults {}
foreach mode {func shift} {
    if {[dict get $reset_after $mode min] < $reset_hold_margin} {
        lappend faults "$mode hold [format %.2f [dict get $reset_after $mode min]] ps at FF is below $reset_hold_margin ps"
    }
}
if {[llength $faults]} {
    error "kcf reset gates: refused, [join $faults {, }]"
}

# The later stages time the flow's own reset budget.
set_mode func
source $::env(KCF_ROOT)/flow/constraints.tcl
