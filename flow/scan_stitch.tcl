# ============================================================================
# scan_stitch.tcl : scan chains by clock and location
# ============================================================================

set block [ord::get_db_block]

# The clock port behind a flop's clock pin, through clock gates and buffers.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL" || [$next getNet] eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc serpentine {flops stripes} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set stripe_width [expr {double([$core dx]) / $stripes}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set stripe [expr {min($stripes - 1, int(($x - [$core xMin]) / $stripe_width))}]
        set height [expr {$stripe % 2 ? -$y : $y}]
        lappend keyed [list $stripe $height [$flop getName] $flop]
    }
    set ordered [lsort -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    lmap entry $ordered { lindex $entry 3 }
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch -- [clock_source [$inst findITerm CLK]] {
        clk         { lappend core_flops $inst }
        s_axil_aclk { lappend register_flops $inst }
        default     { error "kcf scan: no clock port found for [$inst getName]" }
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chains 0 to 15 split the core clock's flops into runs of equal length along
# one serpentine path over the die. Chain 16 holds the register clock alone.
proc stitch {chain flops} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set scan_output [$flop findITerm QN]
        if {[$scan_output getNet] eq "NULL"} {
            $scan_output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
        }
        set previous [$scan_output getNet]
    }

    # The tie that held the output low is left without a load and removed.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output getNet]
    $output connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old_net
        }
    }
}

set core_chains 16
set ordered [serpentine $core_flops $core_chains]
set length [expr {int(ceil(double([llength $ordered]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    stitch $chain [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
stitch 16 [serpentine $register_flops 1]

puts "kcf scan: [llength $core_flops] core flops in $core_chains chains of up to $length,\
 [llength $register_flops] register flops in chain 16"
