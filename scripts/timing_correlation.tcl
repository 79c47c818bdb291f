# ============================================================================
# timing_correlation.tcl : endpoint slacks of the layout as the flow reads them
# ============================================================================

set mode $::env(KCF_MODE)
set out  $::env(KCF_OUT)
set drop [expr {[info exists ::env(KCF_CORRELATION_DROP)] ? $::env(KCF_CORRELATION_DROP) : ""}]

# ----------------------------------------------------------------------------
# Corners, layout and extracted wires, as the removal stage loads them
# ----------------------------------------------------------------------------

source $::env(KCF_TIMING_TCL)
define_corners slow fast
foreach corner {slow fast} variable {KCF_SLOW_LIBS KCF_FAST_LIBS} {
    foreach library $::env($variable) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(KCF_ODB)
source $::env(KCF_PLATFORM_DIR)/setRC.tcl

# The wires are read before the constraints, because the port budgets
# refer to the register nearest the mean clock arrival, which the wires set.
if {$drop ne "parasitics"} {
    read_spef $::env(KCF_SPEF)
}

# The functional mode as the repairs read it, the shift mode as sign-off
set ::clock_tree_built 1
source $::env(KCF_CONSTRAINTS)
set_propagated_clock [all_clocks]

# The fault cases exist to see the comparison fail.
if {$drop eq "derates"} {
    unset_timing_derate
}

# ----------------------------------------------------------------------------
# Slack of every endpoint
# ----------------------------------------------------------------------------

# Setup at SS and hold at FF, one line an endpoint and check, in ns as the
# sign-off reports give them.
set handle [open $out w]
puts $handle "# mode $mode, drop [expr {$drop eq "" ? "none" : $drop}]"
foreach {scene side} {slow max fast min} {
    set count 0
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        puts $handle [format "%s\t%s\t%.6f" $side [get_full_name $pin] [expr {[get_property $path slack] / 1000.0}]]
        incr count
    }
    puts "kcf correlation: $mode $side $count endpoints"
}
close $handle
