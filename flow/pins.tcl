# ============================================================================
# pins.tcl : port regions by edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# West: patch input
# ----------------------------------------------------------------------------

set_io_pin_constraint -region left:* -pin_names {
    s_axis_tvalid s_axis_tready s_axis_tdata* s_axis_tlast s_axis_tuser*
}

# ----------------------------------------------------------------------------
# East: response output
# ----------------------------------------------------------------------------

set_io_pin_constraint -region right:* -pin_names {
    m_axis_tvalid m_axis_tready m_axis_tdata* m_axis_tlast m_axis_tuser
}

# ----------------------------------------------------------------------------
# North: clocks, resets, register interface, interrupt and scan
# ----------------------------------------------------------------------------

set north_x0 [expr {$die_width / 3.0}]
set north_x1 [expr {2.0 * $die_width / 3.0}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $north_x0 $north_x1] -pin_names {
    clk rst_n s_axil_* irq scan_en scan_in* scan_out*
}
