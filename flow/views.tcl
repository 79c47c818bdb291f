# ============================================================================
# views.tcl : abstract and timing view of the routed block
# ============================================================================

set corner $::env(KCF_CORNER)
set out    $::env(KCF_OUT)

# ----------------------------------------------------------------------------
# Routed layout of one corner
# ----------------------------------------------------------------------------

# One corner is loaded a session, because with several the fast view takes
# the slow clock-to-output and hides hold misses at the top.
foreach lib $::env(KCF_LIBS) {
    read_liberty $lib
}
read_db   $::env(KCF_ODB)
read_spef $::env(KCF_SPEF)

# The port budgets refer to the built tree.
set ::clock_tree_built 1
read_sdc $::env(KCF_VIEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name kcf_$corner $out/kcf_$corner.lib

if {$::env(KCF_LEF) eq "1"} {
    write_abstract_lef -bloat_occupied_layers $out/kcf.lef
}

report_worst_slack -max
report_worst_slack -min
