# ============================================================================
# cts_pre.tcl : gate clones, SRAM clock pins off the tree builder
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Unit clock gates beside their registers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] gate_clone.tcl]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their pins are taken off clk here and hung on
# leaves of the register tree once it is built.
set ::kcf_sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getName] ne "clk"} {
        error "kcf tree: [$inst getName] is clocked by [[$iterm getNet] getName], not clk"
    }
    $iterm disconnect
    lappend ::kcf_sram_clock_pins [list [$inst getName] clk]
}
puts "kcf tree: [llength $::kcf_sram_clock_pins] SRAM clock pins taken off clk"

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer M5
