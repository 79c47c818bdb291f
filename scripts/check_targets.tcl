# ============================================================================
# check_targets.tcl : placed design against floorplan and scan targets
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(KCF_DEF)

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set faults {}

proc um {value} { expr {$value / $::dbu} }

proc fault {text} { lappend ::faults $text }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 54.0
set utilization_window 1.0
set least_core_height  168.3
set least_channel      8.0
set macro_halo         1.0
set north_share        [list [expr {1.0 / 3}] [expr {2.0 / 3}]]
set top_signal_layer   M7
set supply_pin_layer   M9
set core_chains        16
set orientations       {R0 MY MX R180}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
if {abs($die_width - 2 * $die_height) > 0.001} {
    fault [format "outline %.3f x %.3f um is not 2:1" $die_width $die_height]
}
if {$core_height < $least_core_height} {
    fault [format "core height %.3f um is under %.1f um" $core_height $least_core_height]
}

# Starting utilization counts the netlist as placed before any repair, so it
# is read from the floorplan's own record.
set record [open $::env(KCF_FLOORPLAN_RECORD)]
set starting [lindex [regexp -inline -line {^utilization_pct\s+([0-9.]+)} [read $record]] 1]
close $record
set row_um [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set height_bound [expr {$core_height - $least_core_height < $row_um}]
if {abs($starting - $target_utilization) > $utilization_window &&
    !($height_bound && $starting < $target_utilization)} {
    fault [format "starting utilization %.1f%% misses %.1f%%" $starting $target_utilization]
}

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {100.0 * $used / ($core_width * $core_height)}]

# ----------------------------------------------------------------------------
# Macros, orientation, pin edges and channels
# ----------------------------------------------------------------------------

# A macro's pin edge is the side of its outline nearest its signal pins.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sums {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        dict incr sums west  [expr {$x - [$box xMin]}]
        dict incr sums east  [expr {[$box xMax] - $x}]
        dict incr sums south [expr {$y - [$box yMin]}]
        dict incr sums north [expr {[$box yMax] - $y}]
    }
    lindex [lsort -stride 2 -index 1 -integer $sums] 0
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc overlaps {ax0 ay0 ax1 ay1 box} {
    expr {$ax0 < [$box xMax] && [$box xMin] < $ax1 && $ay0 < [$box yMax] && [$box yMin] < $ay1}
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni $orientations} {
        fault "macro $name is placed [$inst getOrient]"
    }
    set gaps [list \
        [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}] \
        [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}]]
    if {[tcl::mathfunc::min {*}$gaps] >= round($row_um * $dbu)} {
        fault "macro $name touches no core edge"
    }

    # The channel in front of the pin edge holds no other macro and reaches
    # at least the least channel width before the core edge.
    set edge  [pin_edge $inst]
    set depth [expr {round($least_channel * $dbu)}]
    switch $edge {
        west  { set area [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
        east  { set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
        south { set area [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
        north { set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
    }
    lassign $area x0 y0 x1 y1
    if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} {
        fault "macro $name faces the core edge on its $edge pin edge"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $x0 $y0 $x1 $y1 [$other getBBox]]} {
            fault "macro $name has [$other getName] within $least_channel um of its $edge pin edge"
        }
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[overlaps [expr {[$keepout xMin] - $halo}] [expr {[$keepout yMin] - $halo}] \
                [expr {[$keepout xMax] + $halo}] [expr {[$keepout yMax] + $halo}] $box]} {
            fault "cell [$inst getName] lies in the halo of [$macro getName]"
        }
    }
    foreach keepout $blockages {
        if {[overlaps [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax] $box]} {
            fault "cell [$inst getName] lies in a placement blockage"
        }
    }
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
set north_x0 [expr {[$die xMin] + [lindex $north_share 0] * [$die dx]}]
set north_x1 [expr {[$die xMin] + [lindex $north_share 1] * [$die dx]}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $supply_pin_layer} { fault "supply pin $name is on $layer" }
                continue
            }
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                fault "pin $name is on $layer, above $top_signal_layer"
            }
            set side [expr {
                [$shape xMin] <= [$die xMin] ? "west" :
                [$shape xMax] >= [$die xMax] ? "east" :
                [$shape yMax] >= [$die yMax] ? "north" :
                [$shape yMin] <= [$die yMin] ? "south" : "inside"}]
            set wanted [expr {
                [string match s_axis_* $name] ? "west" :
                [string match m_axis_* $name] ? "east" : "north"}]
            if {$side ne $wanted} {
                fault "pin $name is on the $side edge, not $wanted"
            } elseif {$side eq "north" && ($x < $north_x0 || $x > $north_x1)} {
                fault "pin $name lies outside the middle third of the north edge"
            }
        }
    }
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        fault "pin $name is not placed"
    }
}

# The flow's own settings hold the router to the same layers.
set config [open $::env(KCF_CONFIG)]
set settings [read $config]
close $config
if {![regexp -line "^export MAX_ROUTING_LAYER\\s*=\\s*$top_signal_layer\\s*$" $settings]} {
    fault "the flow's MAX_ROUTING_LAYER is not $top_signal_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # Spare flops stay plain and off the chains, with data and clock on
    # their group's low tie.
    if {[string match DFF* $master] && [regexp {^(spare_\d+)_dff\d$} [$inst getName] -> group]} {
        foreach pin {D CLK} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [$net getName] ne "${group}_lo"} {
                fault "spare flop [$inst getName] has $pin off its group's low tie"
            }
        }
        continue
    }
    if {[string match DFF* $master]} { fault "flop [$inst getName] has no scan" }
    if {[string match SDF* $master]} { dict set flops [$inst getName] 0 }
}

# Repair buffers the chain links and the enable, also with inverter pairs,
# so both are followed through buffers and inverters.
proc buffered_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$current getBTerms] { lappend loads $bterm }
    }
    return $loads
}

set enabled {}
foreach load [buffered_loads [[$block findBTerm scan_en] getNet]] {
    if {[string match *ITerm* [$load getTypeName]]} { dict set enabled [$load getInst] 1 }
}

set chain_lengths {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set wanted [expr {$chain < $core_chains ? "clk" : "s_axil_aclk"}]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
        set next ""
        set ended 0
        foreach load [buffered_loads $net] {
            if {$load eq $output} { set ended 1 }
            if {[string match *BTerm* [$load getTypeName]]} continue
            if {[[$load getMTerm] getName] eq "SI"} { set next [$load getInst] }
        }
        if {$ended} break
        if {$next eq ""} { fault "chain $chain breaks after $length flops, at net [$net getName]"; break }
        set name [$next getName]
        if {[dict get $flops $name]} { fault "flop $name is on two chains"; break }
        dict set flops $name 1
        if {[clock_source [$next findITerm CLK]] ne $wanted} {
            fault "chain $chain holds $name, which is not on $wanted"
        }
        if {![dict exists $enabled $next]} {
            fault "flop $name has its scan enable off scan_en"
        }
        set net [[$next findITerm QN] getNet]
        incr length
    }
    lappend chain_lengths $length
}
dict for {name seen} $flops {
    if {!$seen} { fault "flop $name is on no chain" }
}

# ----------------------------------------------------------------------------
# Placement and grid
# ----------------------------------------------------------------------------

if {[catch {check_placement} message]} {
    fault "placement: $message"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        fault "grid of $net_name: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "kcf targets: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "kcf targets: starting utilization %.1f%%, placed %.1f%%" $starting $placed_utilization]
puts "kcf targets: chain lengths $chain_lengths"
foreach line [lrange $faults 0 49] {
    puts "kcf targets: $line"
}
if {[llength $faults]} {
    error "kcf targets: [llength $faults] faults"
}
puts "kcf targets: all met"
