# ============================================================================
# cts_post.tcl : SRAM gates, clock wire rule, repair after the tree
# ============================================================================

set block [ord::get_db_block]

# Wire estimates that agree with extraction
source $::env(KCF_ESTIMATE_TCL)

# ----------------------------------------------------------------------------
# SRAM gates on the register tree
# ----------------------------------------------------------------------------

# Leaves of clk reached through buffers alone, so never behind a clock gate
proc kcf_free_leaves {net} {
    set leaves {}
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[kcf_free_leaves [$output getNet]]
                }
            }
        } elseif {[string match SDF* [$master getName]]} {
            set drives_register 1
        }
    }
    if {$drives_register} { lappend leaves $net }
    return $leaves
}

proc kcf_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    error "kcf tree: [$net getName] has no driver"
}

set leaves [kcf_free_leaves [[$block findBTerm clk] getNet]]
if {![llength $leaves]} { error "kcf tree: clk has no free leaves" }

# Each SRAM gate drives a clock pin that loads as much as fifty flops. Its
# first feed is the net that feeds the nearest leaf buffer, which puts the
# SRAM at the depth of the registers, and it is placed just outside the pin
# edge of its SRAM. The gate is sized for that load, because a small leaf
# buffer there once put the SRAM 30 ps behind the rest.
# The gates stay off the tree until the schedule below takes each in turn.
# A gate hung on a net makes the registers below it later, so the late
# sinks and the skew bound are measured on the registers alone.
# The smallest gate drove an SRAM clock pin at 233 ps at SS, over the
# macro's 227 ps limit (run 46), so it is not used.
set sram_gate_sizes {ICGx5 ICGx4 ICGx3 ICGx2}
set dbu [$block getDbUnitsPerMicron]
set db  [ord::get_db]
foreach entry $::kcf_sram_gates {
    lassign $entry gate_name sram_name
    set gate  [$block findInst $gate_name]
    set inst  [$block findInst $sram_name]
    set box   [[$inst findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance Inf
    foreach net $leaves {
        lassign [kcf_driver_location $net] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    dict set ::kcf_sram_feed $gate_name [[$leaf_buffer findITerm A] getNet]

    set macro_box [$inst getBBox]
    set side [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? -1.5 : 1.5}]
    $gate swapMaster [$db findMaster [lindex $sram_gate_sizes 0]_ASAP7_75t_L]
    $gate setLocation [expr {$x + round($side * $dbu)}] $y
    $gate setPlacementStatus PLACED
    puts [format "kcf tree: %s/clk behind %s, first fed like %s" $sram_name $gate_name [$leaf_buffer getName]]
}

proc kcf_hang {gate net} {
    set input [$gate findITerm CLK]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
}

# ----------------------------------------------------------------------------
# Tree repair
# ----------------------------------------------------------------------------

# The tree is evened out before any sink is moved on purpose, so that the
# moves below are the last word on the schedule.
estimate_parasitics -placement
source $::env(KCF_TREE_REPAIR)

# ----------------------------------------------------------------------------
# Clock arrival helpers
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

proc kcf_arrival {pin {scene slow}} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text all early late]} {
        error "kcf tree: no arrival of clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc kcf_mean_arrival {clock pattern} {
    set sum 0.0
    set count 0
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] slow] {
        if {[string match $pattern [get_full_name $pin]]} {
            set sum [expr {$sum + $latency}]
            incr count
        }
    }
    if {!$count} { error "kcf tree: no sink of $clock matches $pattern" }
    return [expr {$sum / $count}]
}

# Register sinks of clk at one scene, latest first
proc kcf_register_sinks {scene} {
    set sinks {}
    dict for {pin latency} [dict get [::clock_arrival::sinks clk] $scene] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend sinks [list $pin $latency]
    }
    lsort -real -decreasing -index 1 $sinks
}

proc kcf_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    return [$driver getInst]
}

proc kcf_clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} { return [$inst findITerm A] }
    if {[string match ICG* $master]} { return [$inst findITerm CLK] }
    return ""
}

# ----------------------------------------------------------------------------
# Latest sinks brought in
# ----------------------------------------------------------------------------

# Each SRAM is clocked ahead of its writers below, by up to about 48 ps at
# SS, and no sink may then be later than the earliest SRAM pin plus 75 ps.
# Sinks more than 15 ps after the register mean are therefore moved up the
# tree by one level, and at most twice: the first buffer or gate above them
# whose clock input is driven by a buffer takes that buffer's input net
# instead. Gates are never passed over. A move that does not make its sinks
# earlier, or that puts them ahead of the earliest register, is taken back.
set late_limit_ps 15
set moved {}
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set sinks    [kcf_register_sinks slow]
    set mean     [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
    set earliest [lindex $sinks end 1]
    set groups   [dict create]
    foreach sink $sinks {
        lassign $sink pin latency
        if {$latency <= $mean + $late_limit_ps} break
        set inst [kcf_driver [[sta::sta_to_db_pin $pin] getNet]]
        while {$inst ne ""} {
            set input [kcf_clock_input $inst]
            if {$input eq "" || [$input getNet] eq "NULL"} { set inst ""; break }
            set above [kcf_driver [$input getNet]]
            if {$above eq ""} { set inst ""; break }
            if {[string match BUF* [[$above getMaster] getName]]} break
            set inst $above
        }
        if {$inst eq "" || [llength [lsearch -all -exact $moved [$inst getName]]] >= 2} continue
        dict lappend groups [$inst getName] $pin
    }
    if {![dict size $groups]} break

    dict for {name pins} $groups {
        set inst   [$block findInst $name]
        set input  [kcf_clock_input $inst]
        set from   [$input getNet]
        set above  [kcf_driver $from]
        set to     [[$above findITerm A] getNet]
        set before [tcl::mathfunc::max {*}[lmap pin $pins { kcf_arrival $pin }]]
        $input disconnect
        $input connect $to
        estimate_parasitics -placement
        set arrivals [lmap pin $pins { kcf_arrival $pin }]
        set after    [tcl::mathfunc::max {*}$arrivals]
        if {$after < $before && [tcl::mathfunc::min {*}$arrivals] >= $earliest} {
            puts [format "kcf tree: %s moved to %s, %d sinks from %.1f to %.1f ps, register mean %.1f ps" \
                $name [$to getName] [llength $pins] $before $after $mean]
            lappend moved $name
            continue
        }
        $input disconnect
        $input connect $from
        lappend moved $name
        puts [format "kcf tree: %s kept on %s, %d sinks at %.1f ps, %.1f ps if moved" \
            $name [$from getName] [llength $pins] $before $after]
    }
}
estimate_parasitics -placement
foreach sink [lrange [kcf_register_sinks slow] 0 4] {
    puts [format "kcf tree: late sink %s at %.1f ps" [get_full_name [lindex $sink 0]] [lindex $sink 1]]
}

# ----------------------------------------------------------------------------
# Register clock balanced to the core clock
# ----------------------------------------------------------------------------

# s_axil_aclk clocks a few hundred registers, so its tree is far shorter
# than that of clk. Buffers at its root delay it to the arrival of clk at
# the core side of the register interface, because the two sides exchange
# data every cycle. Those registers lie near the clock pins, so they see clk
# earlier than the mean of the block does. This follows the moves above.
set root_net [[$block findBTerm s_axil_aclk] getNet]
estimate_parasitics -placement
for {set count 0} {$count < 24} {incr count} {
    set gap [expr {[kcf_mean_arrival clk u_csr.*] - [kcf_mean_arrival s_axil_aclk *]}]
    puts [format "kcf tree: register clock %.1f ps ahead of the core clock at the interface" $gap]
    if {$gap < 12} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root_net getName] \
        -buffer_name clkbuf_axil_delay -net_name clknet_axil_delay
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# SRAM clocks ahead of their writers
# ----------------------------------------------------------------------------

# The SRAM views ask for 50 ps of hold on every input, against about 6 ps for
# a flop, so an SRAM clocked with its writers needs several hold buffers on
# each input bit, while its inputs have hundreds of ps of setup to spare.
# Each SRAM gate is therefore fed from its writers' own subtree, one or more
# levels above their leaf, so that the SRAM is clocked ahead of them and
# shares their clock path down to that level. Each feed and gate size is
# judged by the timed slack at the SRAM's inputs, after derates and
# common-path credit. The choice is the one with the fewest inputs short of
# the hold margin at FF, then the best worst hold slack up to that margin,
# then the most setup, among those that keep the three bounds:
#   setup at SS on every input and the gate enable of at least the reserve,
#   the SRAM pin no earlier than the latest sink less the skew bound,
#   at SS and at FF, and its transition within that of release 1.4.
# The skew bound is 5 ps under the specification's 75 ps, because the
# spread of the estimate came out up to 9 ps short of extraction (runs 44
# and 46). The routed spread was then 69.7 ps at SS (run 48), and the full
# 75 ps gave the same schedule within 1 ps (run 49).
set setup_reserve_ps 25
set skew_bound_ps    70
set slew_limit_ps    160
set hold_margin_ps   $::env(HOLD_SLACK_MARGIN)
set feed_levels      8

# Lists of figures compared in order, smaller first
proc kcf_better {key other} {
    foreach value $key reference $other {
        if {$value < $reference - 1e-6} { return 1 }
        if {$value > $reference + 1e-6} { return 0 }
    }
    return 0
}

# Hold count and worst hold at FF, worst setup at SS, SRAM pin arrivals
proc kcf_sram_timing {name gate_name margin} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set short [llength [find_timing_paths -to $inputs -path_delay min -scenes fast \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]]
    set path [lindex [find_timing_paths -to $inputs -path_delay min -scenes fast -group_path_count 1] 0]
    set hold [expr {$path eq "" ? Inf : [get_property $path slack]}]
    set ends [concat $inputs [get_pins $gate_name/ENA]]
    set path [lindex [find_timing_paths -to $ends -path_delay max -scenes slow -group_path_count 1] 0]
    set setup [expr {$path eq "" ? Inf : [get_property $path slack]}]
    list $short $hold $setup [kcf_arrival [get_pins $name/clk] slow] [kcf_arrival [get_pins $name/clk] fast] \
        [get_property [get_pins $name/clk] slew_max_rise]
}

# A net is free when clk reaches it through buffers alone.
proc kcf_is_free {net} {
    while 1 {
        set driver [kcf_driver $net]
        if {$driver eq ""} { return [expr {[$net getName] eq "clk"}] }
        if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
}

# Deepest free net above a clock pin, passing gates and buffers
proc kcf_free_leaf {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![kcf_is_free $net]} {
        set driver [kcf_driver $net]
        set input [expr {$driver eq "" ? "" : [kcf_clock_input $driver]}]
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    expr {$net eq "NULL" ? "" : $net}
}

# Writers of an SRAM: the registers that start paths to its inputs
proc kcf_writers {sram} {
    set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
    set writers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set cell [get_cells -of_objects $start]
        if {[get_property $cell is_macro] || ![get_property $cell is_sequential]} continue
        if {[string match ICG* [get_property $cell ref_name]]} continue
        lappend writers [sta::sta_to_db_inst $cell]
    }
    if {![llength $writers]} { error "kcf tree: no register writes [get_full_name $sram]" }
    lsort -unique $writers
}

# The free leaf above most writers, and the nets above it up to a number of
# levels, each with its level
proc kcf_writer_feeds {writers levels} {
    set block [ord::get_db_block]
    set votes [dict create]
    foreach writer $writers {
        set leaf [kcf_free_leaf [$writer findITerm CLK]]
        if {$leaf ne ""} { dict incr votes [$leaf getName] }
    }
    if {![dict size $votes]} { error "kcf tree: no free leaf above the writers" }
    lassign [lsort -integer -decreasing -stride 2 -index 1 $votes] leaf count
    set net [$block findNet $leaf]
    set feeds [list [list "0 levels above the writers' leaf" $net]]
    for {set level 1} {$level <= $levels} {incr level} {
        set driver [kcf_driver $net]
        if {$driver eq ""} break
        set net [[$driver findITerm A] getNet]
        lappend feeds [list "$level levels above the writers' leaf" $net]
    }
    list $leaf $count [dict size $votes] $feeds
}

proc kcf_writer_arrival {writers scene} {
    set sum 0.0
    foreach writer $writers {
        set sum [expr {$sum + [kcf_arrival [sta::db_to_sta_pin [$writer findITerm CLK]] $scene]}]
    }
    expr {$sum / [llength $writers]}
}

estimate_parasitics -placement
set register_sinks [dict create]
foreach scene {slow fast} {
    dict set register_sinks $scene [kcf_register_sinks $scene]
}
set latest_slow [lindex [dict get $register_sinks slow] 0 1]
set latest_fast [lindex [dict get $register_sinks fast] 0 1]
puts [format "kcf tree: latest register %.1f ps at SS, %.1f ps at FF" $latest_slow $latest_fast]

# A gate hung on a net loads it, and the registers below the net arrive
# later. The skew check's own figure, the latest late arrival at SS of any
# register or SRAM hung so far less the earliest of them, is therefore
# taken again for every choice. Without that, the block's skew came out at
# 106.4 ps (run 56). Counting registers alone on the late side left a
# template bank at its leaf feed, 56 ps after the latest register, and the
# skew at 114.0 ps (run 65).
set register_clock_pins [lmap entry [dict get $register_sinks slow] { lindex $entry 0 }]
set ::kcf_sram_done {}
proc kcf_spread {pins current} {
    set earliest Inf
    set latest   -Inf
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest   [expr {max($latest, $arrival)}]
    }
    foreach entry $::kcf_sram_gates {
        set sram [lindex $entry 1]
        if {$sram ni $::kcf_sram_done && $sram ne $current} continue
        set arrival  [get_property [get_pins $sram/clk] arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest   [expr {max($latest, $arrival)}]
    }
    expr {$latest - $earliest}
}

# The SRAMs with the most inputs short of hold at their leaf feeds, each
# hung there alone, choose first. Each choice narrows the room that the skew
# bound leaves the later ones. Taken last, the corner-turn memories came out
# 257 inputs short, with 1,703 buffers on SRAM inputs (run 60); in this order
# 1,385 (run 61).
set order {}
foreach entry $::kcf_sram_gates {
    lassign $entry gate_name name
    set gate [$block findInst $gate_name]
    kcf_hang $gate [dict get $::kcf_sram_feed $gate_name]
    estimate_parasitics -placement
    lappend order [list [lindex [kcf_sram_timing $name $gate_name $hold_margin_ps] 0] $entry]
    [$gate findITerm CLK] disconnect
}
set ::kcf_sram_gates [lmap item [lsort -integer -decreasing -index 0 $order] { lindex $item 1 }]

foreach entry $::kcf_sram_gates {
    lassign $entry gate_name name
    set gate  [$block findInst $gate_name]
    set input [$gate findITerm CLK]
    kcf_hang $gate [dict get $::kcf_sram_feed $gate_name]
    estimate_parasitics -placement
    lassign [kcf_sram_timing $name $gate_name $hold_margin_ps] short hold setup arrival_slow arrival_fast
    set base [list $short $hold $setup $arrival_slow $arrival_fast]
    set writers [kcf_writers [get_cells $name]]
    lassign [kcf_writer_feeds $writers $feed_levels] leaf leaf_writers leaf_count feeds

    # The feed of the leaf nearest the SRAM pin and the nets above it stay
    # in the choice, for an SRAM that the skew bound keeps later.
    set net [$input getNet]
    for {set level 0} {$level <= 3} {incr level} {
        lappend feeds [list "$level levels above the nearest leaf's feed" $net]
        set driver [kcf_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    puts [format "kcf tree: %s has %d writers under %d free leaves, %d under %s, at %.1f / %.1f ps" \
        $name [llength $writers] $leaf_count $leaf_writers $leaf \
        [kcf_writer_arrival $writers slow] [kcf_writer_arrival $writers fast]]
    puts [format "kcf tree: %s at its leaf feed: %d inputs short of hold, hold %.1f ps, setup %.1f ps, pin at %.1f / %.1f ps" \
        $name {*}$base]

    set candidates {}
    foreach feed $feeds {
        lassign $feed level net
        kcf_hang $gate $net
        foreach size $sram_gate_sizes {
            $gate swapMaster [$db findMaster ${size}_ASAP7_75t_L]
            estimate_parasitics -placement
            lassign [kcf_sram_timing $name $gate_name $hold_margin_ps] short hold setup arrival_slow arrival_fast slew
            set spread [kcf_spread $register_clock_pins $name]
            set stop ""
            if {$setup < $setup_reserve_ps} {
                set stop setup
            } elseif {$slew > $slew_limit_ps} {
                set stop slew
            } elseif {$arrival_slow < $latest_slow - $skew_bound_ps || $arrival_fast < $latest_fast - $skew_bound_ps
                      || $spread > $skew_bound_ps} {
                set stop skew
            }
            set key [list $short [expr {-min($hold, $hold_margin_ps)}] [expr {-$setup}]]
            puts [format "kcf tree:   %-40s %-6s %3d short, hold %6.1f, setup %6.1f, pin %5.1f / %5.1f, spread %5.1f %s" \
                [lindex $feed 0] $size $short $hold $setup $arrival_slow $arrival_fast $spread $stop]
            lappend candidates [list $key $stop $net $size $level $short $hold $setup $arrival_slow $arrival_fast $spread]
        }
    }
    set best {}
    foreach candidate $candidates {
        if {[lindex $candidate 1] ne ""} continue
        if {$best eq "" || [kcf_better [lindex $candidate 0] [lindex $best 0]]} { set best $candidate }
    }
    # Where no feed keeps the bound, the one of least spread is taken, and
    # the routed skew check judges it against the specification's 80 ps.
    if {$best eq ""} {
        foreach candidate $candidates {
            if {[lindex $candidate 1] ne "skew"} continue
            if {$best eq "" || [lindex $candidate end] < [lindex $best end]} { set best $candidate }
        }
        if {$best eq ""} {
            error "kcf tree: no feed of $name keeps the setup reserve"
        }
        puts [format "kcf tree: %s: no feed keeps the skew bound, the least spread %.1f ps is taken" \
            $name [lindex $best end]]
    }
    lassign $best key stop net size level short hold setup arrival_slow arrival_fast spread
    lappend ::kcf_sram_done $name
    kcf_hang $gate $net
    $gate swapMaster [$db findMaster ${size}_ASAP7_75t_L]

    # The bound that stopped the offset: met hold, or the bounds of the
    # candidates that would have been better
    set stops {}
    foreach candidate $candidates {
        if {[lindex $candidate 1] ne "" && [kcf_better [lindex $candidate 0] $key]} {
            lappend stops [lindex $candidate 1]
        }
    }
    if {$short == 0 && $hold >= $hold_margin_ps} {
        set bound "hold met"
    } elseif {[llength $stops]} {
        set bound [join [lsort -unique $stops] " and "]
    } else {
        set bound "levels"
    }
    puts [format "kcf tree: %s on %s, %s, %s; %d inputs short of hold (%d at the leaf feed), hold %+.1f ps at FF, setup %+.1f ps at SS; pin at %.1f / %.1f ps; bound %s" \
        $name [$net getName] $level $size $short [lindex $base 0] \
        [expr {$hold - [lindex $base 1]}] [expr {$setup - [lindex $base 2]}] $arrival_slow $arrival_fast $bound]
}

puts [format "kcf tree: latest sink less earliest, late at SS, %.1f ps after the schedule" \
    [kcf_spread $register_clock_pins ""]]

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_restitch.tcl]

# ----------------------------------------------------------------------------
# Clock wire rule
# ----------------------------------------------------------------------------

# Clock nets keep twice the spacing on M5 to M7. The rule leaves the width
# alone, because the router draws a wider clock wire at the least width (as
# a taper) wherever its cuts cannot widen with it, and drops the spacing too.
create_ndr -name kcf_clock -spacing {M5:M7 *2}
assign_ndr -ndr kcf_clock -all_clocks

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
source [file join [file dirname [info script]] constraints.tcl]

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

repair_timing_helper

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -min
