# ============================================================================
# pins.tcl : pin positions from the block's pin contract
# ============================================================================

# Every signal pin keeps the layer and rectangle of release 1.0, so the
# block stays a drop-in replacement. The supply pins come from the grid.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set contract [file join [file dirname [info script]] kcf_pins.csv]

set placed [dict create]
set handle [open $contract]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "pin,*" $line]} {
        continue
    }
    lassign [split $line ,] name direction edge layer x0 y0 x1 y1
    if {$edge eq "grid"} {
        continue
    }

    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: contract pin $name is not a port of the design"
    }
    if {[$bterm getIoType] ne $direction} {
        error "pins: $name is [$bterm getIoType] in the design and $direction in the contract"
    }

    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    dict set placed $name $edge
}
close $handle

# ----------------------------------------------------------------------------
# Ports outside the contract
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed [$bterm getName]]} {
        error "pins: port [$bterm getName] has no position in the contract"
    }
}
puts "pins: [dict size $placed] signal pins placed from the contract"
