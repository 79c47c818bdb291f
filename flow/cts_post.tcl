# ============================================================================
# cts_post.tcl : SRAM clocks, clock wire rule, repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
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

# Each SRAM clock pin loads as much as fifty flops, so it gets a buffer of
# its own on the net that feeds the nearest leaf buffer. The SRAM then sits
# at the depth of the registers. The buffer is sized for that load, because
# a copy of a small leaf buffer (BUFx2) put the SRAM 30 ps behind the rest.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
foreach entry $::kcf_sram_clock_pins {
    lassign $entry name pin
    set inst  [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set box   [$iterm getBBox]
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
    foreach driver [$best getITerms] {
        if {[$driver isOutputSignal]} break
    }
    set leaf_buffer [$driver getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    $iterm connect $feed

    # Just outside the pin edge of the macro
    set macro_box [$inst getBBox]
    set side [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? -1.5 : 1.5}]
    set location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer \
        -load_pins [list [get_pins $name/$pin]] -location $location \
        -buffer_name clkbuf_sram -net_name clknet_sram]
    puts [format "kcf tree: %s/%s behind %s, fed like %s" $name $pin [get_full_name $buffer] \
        [$leaf_buffer getName]]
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
# hold buffers on each input bit. An SRAM that is clocked later than the mean
# of its writers therefore takes its buffer one level up the register tree,
# sized down from the strongest until the SRAM is no longer ahead of the
# earliest register, which would widen the skew.
set sram_clock_sizes {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}

proc kcf_arrival {pin} {
    sta::with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text all early late]} {
        error "kcf tree: no arrival of clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc kcf_writer_arrival {sram} {
    set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
    set sum 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set cell [get_cells -of_objects $start]
        if {[get_property $cell is_macro] || ![get_property $cell is_sequential]} continue
        set sum [expr {$sum + [kcf_arrival $start]}]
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

set db [ord::get_db]
foreach entry $::kcf_sram_clock_pins {
    lassign $entry name pin
    set writers [kcf_writer_arrival [get_cells $name]]
    set buffer  [[[[$block findInst $name] findITerm $pin] getNet] getFirstOutput]
    set buffer  [$buffer getInst]
    set input   [$buffer findITerm A]
    set feed    [$input getNet]
    set arrival [kcf_arrival [get_pins $name/$pin]]
    set driver  [$feed getFirstOutput]
    set choice  "at the leaf"
    if {$arrival > $writers && $driver ne "NULL" &&
            [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        $input disconnect
        $input connect [[[$driver getInst] findITerm A] getNet]
        set kept 0
        foreach size $sram_clock_sizes {
            $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_L]
            estimate_parasitics -placement
            set earlier [kcf_arrival [get_pins $name/$pin]]
            if {$earlier >= $earliest} {
                set kept [expr {$earlier < $arrival}]
                break
            }
        }
        if {$kept} {
            set arrival $earlier
            set choice "one level up, $size"
        } else {
            $input disconnect
            $input connect $feed
            $buffer swapMaster [$db findMaster [lindex $sram_clock_sizes 0]_ASAP7_75t_L]
            estimate_parasitics -placement
        }
    }
    puts [format "kcf tree: %s/%s at %.1f ps %s, its writers at %.1f ps, earliest register at %.1f ps" \
        $name $pin $arrival $choice $writers $earliest]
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
