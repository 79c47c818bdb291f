# ============================================================================
# cts_post.tcl : SRAM gates, clock wire rule, repair after the tree
# ============================================================================

set block [ord::get_db_block]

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

# Each SRAM gate drives a clock pin that loads as much as fifty flops, so it
# is fed from the net that feeds the nearest leaf buffer. The SRAM then sits
# at the depth of the registers. The gate is sized for that load, because a
# small leaf buffer there once put the SRAM 30 ps behind the rest, and it is
# placed just outside the pin edge of its SRAM.
set sram_gate_sizes {ICGx5 ICGx4 ICGx3 ICGx2 ICGx1}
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
    set feed [[$leaf_buffer findITerm A] getNet]
    [$gate findITerm CLK] connect $feed

    set macro_box [$inst getBBox]
    set side [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? -1.5 : 1.5}]
    $gate swapMaster [$db findMaster [lindex $sram_gate_sizes 0]_ASAP7_75t_L]
    $gate setLocation [expr {$x + round($side * $dbu)}] $y
    $gate setPlacementStatus PLACED
    puts [format "kcf tree: %s/clk behind %s, fed like %s" $sram_name $gate_name [$leaf_buffer getName]]
}

# ----------------------------------------------------------------------------
# Register clock balanced to the core clock
# ----------------------------------------------------------------------------

# s_axil_aclk clocks a few hundred registers, so its tree is far shorter
# than that of clk. Buffers at its root delay it to the arrival of clk at
# the core side of the register interface, because the two sides exchange
# data every cycle. Those registers lie near the clock pins, so they see clk
# earlier than the mean of the block does.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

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
# SRAM clocks at the arrival of their writers
# ----------------------------------------------------------------------------

# The SRAM views ask for 50 ps of hold on every input, against about 6 ps for
# a flop, so an SRAM clocked after the registers that write it needs several
# hold buffers on each input bit. Each SRAM gate is therefore moved up the
# register tree, at most three buffers above its leaf, and sized, to the
# feed and size that bring the SRAM nearest the mean arrival of its writers
# without putting it ahead of the earliest register, which would widen the
# skew. The gate's own delay is larger than that of the buffer it replaces,
# so one level up is not always enough.
proc kcf_arrival {pin {scene slow}} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text all early late]} {
        error "kcf tree: no arrival of clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc kcf_writer_arrival {sram scene} {
    set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
    set sum 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set cell [get_cells -of_objects $start]
        if {[get_property $cell is_macro] || ![get_property $cell is_sequential]} continue
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set sum [expr {$sum + [kcf_arrival $start $scene]}]
        incr count
    }
    if {!$count} { error "kcf tree: no register writes [get_full_name $sram]" }
    return [expr {$sum / $count}]
}

estimate_parasitics -placement
set earliest Inf
dict for {pin latency} [dict get [::clock_arrival::sinks clk] slow] {
    set earliest [expr {min($earliest, $latency)}]
}

foreach entry $::kcf_sram_gates {
    lassign $entry gate_name name
    set gate    [$block findInst $gate_name]
    set input   [$gate findITerm CLK]
    set writers [kcf_writer_arrival [get_cells $name] slow]

    # Feeds from the leaf up through the buffers above it
    set net   [$input getNet]
    set feeds [list $net]
    for {set level 1} {$level <= 3} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        lappend feeds $net
    }

    set best {}
    set best_gap Inf
    set level 0
    foreach feed $feeds {
        $input disconnect
        $input connect $feed
        foreach size $sram_gate_sizes {
            $gate swapMaster [$db findMaster ${size}_ASAP7_75t_L]
            estimate_parasitics -placement
            set arrival [kcf_arrival [get_pins $name/clk]]
            if {$arrival < $earliest} continue
            set gap [expr {abs($arrival - $writers)}]
            if {$gap < $best_gap} {
                set best [list $feed $size $arrival $level]
                set best_gap $gap
            }
        }
        incr level
    }
    if {![llength $best]} {
        error "kcf tree: every feed puts $name ahead of the earliest register"
    }
    lassign $best feed size arrival level
    $input disconnect
    $input connect $feed
    $gate swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    puts [format "kcf tree: %s/clk at %.1f ps, %d levels above the leaf, %s, its writers at %.1f ps, earliest register at %.1f ps" \
        $name $arrival $level $size $writers $earliest]
}

detailed_placement
estimate_parasitics -placement
repair_clock_tree -max_skew 60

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
set ::clock_tree_built 1
source $::env(KCF_SDC_FILE)
set_propagated_clock [all_clocks]

# Scan enable is left free in the flow, so that the shift paths into the
# scan inputs get hold repair too.
unset_case_analysis [get_ports scan_en]

# The reset input reaches clock gate enables across the die, whose clock pins
# sit early in the tree, and the read multiplexer of the register interface.
# Repair grows its tree and logic only until they meet the budget, so the
# reset was the block's worst path. Repair and the later stages therefore
# work to a budget this much tighter on rst_n than the specification's
# 421 ps, so that the routed block keeps that margin.
set reset_margin_ps 40
set_input_delay {*}$core_clock -max [expr {421 + $reset_margin_ps}] [get_ports rst_n]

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
