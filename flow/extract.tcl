# ============================================================================
# extract.tcl : parasitics of a routed DEF by the sign-off extractor
# ============================================================================

# The layout tool's own extraction reads about 11% more capacitance on
# signal wires than the extractor of sign-off, which made the flow read hold
# optimistic. The stages that judge the routed design therefore take their
# parasitics from the extractor that sign-off runs, on the same rules.
foreach lef $::env(KCF_EXTRACT_LEFS) {
    read_lef $lef
}

# The values of the platform's via layers need the units of a library.
foreach library $::env(KCF_EXTRACT_LIBS) {
    read_liberty $library
}
read_def $::env(KCF_EXTRACT_DEF)
source $::env(KCF_PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KCF_EXTRACT_RULES)
write_spef $::env(KCF_EXTRACT_SPEF)
