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

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
puts "kcf scan: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
    error "kcf scan: $left flops have no scan twin"
}
