# ============================================================================
# gate_clone.tcl : unit clock gates cloned beside their registers
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# A unit gate clocks thousands of registers, so the tree builder puts it near
# the root, where its clock pin arrives 230 ps before the registers at SS.
# Its enable, which carries the stall and the reset input, then has only
# about 110 ps. Each unit gate is therefore split into clones of at most
# this many loads, each placed among its loads, so that the tree reaches
# every clone late and builds only a short tree below it.
set clone_loads 48

# Loads split in halves across the longer side of their spread
proc kcf_split_loads {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [kcf_split_loads [lrange $sorted 0 $half-1] $size] \
                   [kcf_split_loads [lrange $sorted $half end] $size]]
}

proc kcf_centre {loads} {
    set x 0
    set y 0
    foreach load $loads {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

set unit_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_icg [$inst getName]]} {
        lappend unit_gates $inst
    }
}
if {![llength $unit_gates]} { error "kcf gates: no unit clock gate found" }

set clones 0
foreach gate $unit_gates {
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $clone_loads} continue

    set groups [kcf_split_loads $loads $clone_loads]
    set inputs {}
    foreach pin {CLK ENA SE} {
        dict set inputs $pin [[$gate findITerm $pin] getNet]
    }

    # The first group keeps the gate itself.
    lassign [kcf_centre [lindex $groups 0]] x y
    $gate setLocation $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
        dict for {pin net} $inputs {
            [$clone findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block "[$output getName]_clone$index"]
        [$clone findITerm GCLK] connect $net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [kcf_centre $group] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
    }
    puts [format "kcf gates: %s split into %d gates for %d loads" [$gate getName] \
        [llength $groups] [llength $loads]]
}
puts "kcf gates: [llength $unit_gates] unit gates, $clones clones added"

detailed_placement
