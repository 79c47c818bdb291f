# ============================================================================
# write_placed.tcl : placed design as DEF and netlist
# ============================================================================

read_db $::env(KCF_FLOW_RESULTS)/3_place.odb

write_def $::env(KCF_OUT)/kcf_placed.def

# Taps carry no logic and have no model, so the netlist for the proof
# leaves them out.
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(KCF_OUT)/kcf_placed.v
