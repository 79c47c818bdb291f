# ============================================================================
# taps.tcl : well taps and row ends around macros and blockages
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Rows under hard blockages
# ----------------------------------------------------------------------------

# tapcell cuts rows at macros only. Rows are cut at the hard blockages here,
# so that no tap stands under one and every row piece gets its own end caps.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] ||
            [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} continue
        set site       [$row getSite]
        set site_width [$site getWidth]
        set name       [$row getName]
        set orient     [$row getOrient]
        lassign [$row getOrigin] x y
        set x_end [$row_box xMax]
        odb::dbRow_destroy $row

        set left_sites [expr {([$box xMin] - $x) / $site_width}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL \
                $left_sites $site_width
        }
        set right_x [expr {$x + int(ceil(double([$box xMax] - $x) / $site_width)) * $site_width}]
        set right_sites [expr {($x_end - $right_x) / $site_width}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL \
                $right_sites $site_width
        }
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The tap cell also serves as the row end cap. Rows are cut back from the
# macros by the row halo so that no sliver row is left beside a macro.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
