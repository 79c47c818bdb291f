# ============================================================================
# macros.tcl : SRAM placement by region, west to east
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_name {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# place_macro snaps the pins onto the M4 tracks and may push a macro that
# stands on the north edge past it, so it is stepped back one track at a time.
proc put_macro {inst x y orient} {
    set block [ord::get_db_block]
    set core_top [[$block getCoreArea] yMax]
    set track [expr {0.048}]
    for {set step 0} {$step < 4} {incr step} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $step * $track}]] \
            -orientation $orient
        if {[[$inst getBBox] yMax] <= $core_top} break
    }
    $inst setPlacementStatus FIRM
}

# The kit's SRAMs have every signal pin on their west edge at R0, so MY
# turns the pin edge east. MX and R180 serve the north copy of a stack.
proc place_stack {insts x pin_side} {
    global core_y0 core_y1
    lassign $insts south north
    lassign [macro_size $south] width height
    set south_orient [expr {$pin_side eq "east" ? "MY" : "R0"}]
    set north_orient [expr {$pin_side eq "east" ? "R180" : "MX"}]
    put_macro $south $x $core_y0 $south_orient
    put_macro $north $x [expr {$core_y1 - $height}] $north_orient
    return [expr {$x + $width}]
}

# ----------------------------------------------------------------------------
# Region edges, um from the core's west edge
# ----------------------------------------------------------------------------

set feature_x   [expr {$core_x0 + 40.0}]
set turn_x      [expr {$core_x0 + 140.0}]
set accum_gap   13.28
set east_band   12.0
set wall_width  90.0

# ----------------------------------------------------------------------------
# Feature memories, pins east to the lanes
# ----------------------------------------------------------------------------

set feature_rams [macros_of fakeram_256x128 *feature*]
set feature_x1 [place_stack $feature_rams $feature_x east]

# ----------------------------------------------------------------------------
# Corner turn, pins west to the lanes
# ----------------------------------------------------------------------------

set turn_rams [macros_of fakeram_256x128 *turn*]
set turn_x1 [place_stack $turn_rams $turn_x west]

# ----------------------------------------------------------------------------
# Accumulator and dual coefficients on the south edge
# ----------------------------------------------------------------------------

# The accumulator faces the channel east of the turn banks. The dual
# coefficient memory backs onto it and faces the spectral region.
set accum_ram [lindex [macros_of fakeram7_256x256] 0]
set dual_ram  [lindex [macros_of fakeram_256x64] 0]
set accum_x   [expr {$turn_x1 + $accum_gap}]
put_macro $accum_ram $accum_x $core_y0 R0
lassign [macro_size $accum_ram] accum_width accum_height
put_macro $dual_ram [expr {$accum_x + $accum_width}] $core_y0 MY

# ----------------------------------------------------------------------------
# Template wall
# ----------------------------------------------------------------------------

# Two back-to-back pairs. The outer pin edges face the spectral region and the
# east band, and the inner ones share the channel in the middle of the wall.
set banks [macros_of fakeram7_2048x39]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set wall_x1 [expr {$core_x1 - $east_band}]
set wall_x0 [expr {$wall_x1 - $wall_width}]
set bank_x  [list \
    $wall_x0 \
    [expr {$wall_x0 + $bank_width}] \
    [expr {$wall_x1 - 2 * $bank_width}] \
    [expr {$wall_x1 - $bank_width}]]
foreach bank $banks x $bank_x orient {R0 MY R0 MY} {
    put_macro $bank $x $core_y0 $orient
}

# ----------------------------------------------------------------------------
# Hard blockages in the gaps
# ----------------------------------------------------------------------------

# The gap inside a stack holds nothing. Above the wall only a strip narrower
# than a logic channel is blocked, as a taller one can still hold registers.
proc block_gap {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    if {$y1 - $y0 <= 0.0 || $x1 - $x0 <= 0.0} return
    odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

foreach {stack x0 x1} [list $feature_rams $feature_x $feature_x1 $turn_rams $turn_x $turn_x1] {
    lassign [macro_size [lindex $stack 0]] width height
    block_gap $x0 [expr {$core_y0 + $height}] $x1 [expr {$core_y1 - $height}]
}

set least_channel 8.0
set wall_top [expr {$core_y0 + $bank_height}]
if {$core_y1 - $wall_top < $least_channel} {
    block_gap $wall_x0 $wall_top [expr {$wall_x0 + 2 * $bank_width}] $core_y1
    block_gap [lindex $bank_x 2] $wall_top $wall_x1 $core_y1
}
