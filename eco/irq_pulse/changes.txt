# ============================================================================
# changes.txt : irq as a one-cycle pulse, from one spare group
# ============================================================================

# Level copy, clocked from the nearest s_axil_aclk leaf
spare seen dff
connect seen/D of(driver(irq)/A)
connect seen/CLK leaf(s_axil_aclk)

# Level and not its copy
spare both nand
connect both/A of(driver(irq)/A)
connect both/B of(seen/QN)
spare pulse inv
connect pulse/A of(both/Y)
connect driver(irq)/A of(pulse/Y)

# Cones of the reference netlist
endpoint register u_csr.irq_seen_q seen
endpoint port irq
