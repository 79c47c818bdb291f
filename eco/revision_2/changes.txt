# ============================================================================
# changes.txt : revision 0x02 in metal, from the spare ties beside bits 0, 1
# ============================================================================

# Bit 0 to 0
spare low tielo
connect loads(u_csr.u_revision.g_bit\[0\].g_tie.u_tie/H) of(low/L)

# Bit 1 to 1
spare high tiehi
connect loads(u_csr.u_revision.g_bit\[1\].g_tie.u_tie/L) of(high/H)

# Cones of the reference netlist
endpoint register u_csr.rdata_q
