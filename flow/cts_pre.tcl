# ============================================================================
# cts_pre.tcl : gate clones, SRAM gates off the tree builder
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spares and revision ties
# ----------------------------------------------------------------------------

# Legalized with the placement, and held there by every later stage
set held 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [string match *u_revision*u_tie $name]} {
        $inst setPlacementStatus FIRM
        incr held
    }
}
puts "kcf spares: $held cells held in place"

# ----------------------------------------------------------------------------
# Unit clock gates beside their registers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] gate_clone.tcl]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Each SRAM is clocked by a gate of its own. The tree builder would put those
# gates on a macro tree of their own, clocked well ahead of the registers, so
# their clock pins are taken off clk here and hung on leaves of the register
# tree once it is built.
set ::kcf_sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "kcf tree: [$inst getName] has no clock"
    }
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "kcf tree: [$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] eq "NULL" || [[$gate_clock getNet] getName] ne "clk"} {
        error "kcf tree: gate [$gate getName] of [$inst getName] is not on clk"
    }
    $gate_clock disconnect
    lappend ::kcf_sram_gates [list [$gate getName] [$inst getName]]
}
puts "kcf tree: [llength $::kcf_sram_gates] SRAM clock gates taken off clk"

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer M5
