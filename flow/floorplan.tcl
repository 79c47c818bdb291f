# ============================================================================
# floorplan.tcl : outline and core size from the netlist area
# ============================================================================

set block     [ord::get_db_block]
set db        [ord::get_db]
set dbu       [$block getDbUnitsPerMicron]
set site      [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set row_um    [expr {double([$site getHeight]) / $dbu}]
set site_um   [expr {double([$site getWidth]) / $dbu}]

proc master_area_um2 {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Flops are counted as the scan flops that replace them after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area_um2 $master $dbu]}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
        set master [$db findMaster SDFHx${drive}_$suffix]
    }
    set cell_area [expr {$cell_area + [master_area_um2 $master $dbu]}]
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# The die is 2:1, so a core of height h inside a margin m is 2h + 2m wide,
# and h solves 2h^2 + 2mh = A for the core area A.
proc core_height_for {area margin} {
    expr {(-$margin + sqrt($margin * $margin + 2.0 * $area)) / 2.0}
}

set margin      $::env(KCF_CORE_MARGIN)
set tap_area    [master_area_um2 [$db findMaster $::env(TAP_CELL_NAME)] $dbu]
set utilization [expr {$::env(KCF_UTILIZATION) / 100.0}]
set core_height [core_height_for [expr {($cell_area + $macro_area) / $utilization}] $margin]

# Taps stand 50 um apart in each row, offset by half in alternate rows, with
# end caps at both ends of some three row pieces. They are estimated from the
# first core size before that size is fixed.
set taps        [expr {($core_height / $row_um) * (2.0 * $core_height / 50.0 + 7)}]
set used_area   [expr {$cell_area + $macro_area + $taps * $tap_area}]
set core_height [core_height_for [expr {$used_area / $utilization}] $margin]

# Two 84 um memories stack in one column only in a core of at least 168.3 um,
# which is also more than a row above the 166.6 um template banks.
set least_height 168.3
set height_rows  [expr {max(int(round($core_height / $row_um)), int(ceil($least_height / $row_um)))}]

# A released outline is held by its row count, so that the SoC floorplan
# keeps the macro's size while the netlist changes.
if {[info exists ::env(KCF_CORE_ROWS)] && $::env(KCF_CORE_ROWS) ne ""} {
    if {$height_rows > $::env(KCF_CORE_ROWS) + 2} {
        error "kcf floorplan: the netlist needs $height_rows rows, the held outline has $::env(KCF_CORE_ROWS)"
    }
    set height_rows $::env(KCF_CORE_ROWS)
}
set core_height  [expr {$height_rows * $row_um}]

# The outline is exactly 2:1, so the core is the die less the margin.
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [expr {2 * $die_height}]
set core_width  [expr {$die_width - 2 * $margin}]
set utilization [expr {100.0 * $used_area / ($core_width * $core_height)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set record [open $::env(REPORTS_DIR)/kcf_floorplan.txt w]
puts $record [format "cell_area_um2     %.1f" $cell_area]
puts $record [format "macro_area_um2    %.1f" $macro_area]
puts $record [format "tap_area_um2      %.1f" [expr {$taps * $tap_area}]]
puts $record [format "die_um            %.3f x %.3f" $die_width $die_height]
puts $record [format "core_um           %.3f x %.3f" $core_width $core_height]
puts $record [format "utilization_pct   %.1f" $utilization]
puts $record [format "target_pct        %.1f" $::env(KCF_UTILIZATION)]
close $record

puts [format "kcf floorplan: core %.3f x %.3f um, starting utilization %.1f%% (target %s%%)" \
    $core_width $core_height $utilization $::env(KCF_UTILIZATION)]

# ----------------------------------------------------------------------------
# Revision tie cells
# ----------------------------------------------------------------------------

# The tie fanout repair would replace each by a new cell beside its load.
foreach inst [$block getInsts] {
    if {[string match *u_revision*u_tie [$inst getName]]} { $inst setDoNotTouch 1 }
}
