# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH holds QN like DFFHQN and matches its drive, so every flop is swapped
# under its own name and keeps D, CLK and QN. The scan input stays open
# until the chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_\w+)$} $name -> drive suffix]} continue

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setDoNotTouch $dont_touch
    incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates of the register banks
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it adds low. Every gate
# takes scan_en, so that shift clocks every flop behind it, except the SRAM
# gates, which keep theirs tied low because an SRAM holds no scan cell.
proc kcf_clocks_macro {inst} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

set retied 0
set sram_gates 0
set old_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[kcf_clocks_macro $inst]} {
        incr sram_gates
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        dict set old_nets [$net getName] $net
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr retied
}

# Tie cells left without a load go with their nets.
set ties_removed 0
dict for {name net} $old_nets {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    foreach driver $drivers {
        if {![string match TIE* [[$driver getMaster] getName]]} {
            error "kcf scan: gate test enable net $name is driven by [$driver getName]"
        }
        odb::dbInst_destroy $driver
        incr ties_removed
    }
    odb::dbNet_destroy $net
}

set gate_count 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr gate_count }
}
puts "kcf scan: $gate_count clock gates, $retied test enables moved to scan_en, $sram_gates SRAM gates left tied low, $ties_removed tie cells removed"
if {$sram_gates != 10} {
    error "kcf scan: $sram_gates SRAM gates found, expected 10"
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
puts "kcf scan: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
    error "kcf scan: $left flops have no scan twin"
}
