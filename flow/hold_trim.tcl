# ============================================================================
# hold_trim.tcl : removal of hold buffers that routing made spare
# ============================================================================

# The check at the end holds the margins of the routed repair. A buffer is
# taken out only where the hold slack keeps a margin 1 ps above the repair's
# in both modes, because on sign-off's own parasitics this timer read hold at
# most 1 ps above sign-off on release 1.5's layout.
set hold_margin  5.0
set setup_margin 6.0
set trim_margin  6.0

# The buffer's delay and its wires are taken off the hold slack, so the
# allowance covers only the driver, whose load and slew change with the
# merged net. The driver's setup slack pays for the added load.
set hold_allowance  1.0
set setup_allowance 10.0

set def        $::env(RESULTS_DIR)/5_2_trim.def
set spef       $::env(RESULTS_DIR)/5_2_trim.spef
set drc_report $::env(REPORTS_DIR)/5_route_trim_drc.rpt

set shift_sdc $::env(KCF_ROOT)/constraints/kcf_shift.sdc
if {[info exists ::env(KCF_SHIFT_SDC)]} {
    set shift_sdc $::env(KCF_SHIFT_SDC)
}

# ----------------------------------------------------------------------------
# Both modes on extracted wires
# ----------------------------------------------------------------------------

# The wires are extracted as sign-off extracts them, by its own extractor.
proc kcf_trim_extract {def spef} {
    write_def $def
    file delete $spef
    set ::env(KCF_EXTRACT_DEF)   $def
    set ::env(KCF_EXTRACT_SPEF)  $spef
    set ::env(KCF_EXTRACT_LEFS)  [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
    set ::env(KCF_EXTRACT_LIBS)  $::env(ADDITIONAL_LIBS)
    set ::env(KCF_EXTRACT_RULES) $::env(RCX_RULES)
    set ::env(KCF_PLATFORM_DIR)  $::env(PLATFORM_DIR)
    exec {*}$::env(KCF_EXTRACT_RUN) $::env(KCF_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
    if {![file exists $spef] || [file size $spef] == 0} { error "kcf trim: the extractor wrote no $spef" }
    read_spef $spef
}

# Setup at SS and hold at FF in each mode
set scenes {func {slow fast} shift {shift_slow shift_fast}}
proc kcf_trim_worst {scenes} {
    set worst {}
    dict for {mode pair} $scenes {
        foreach scene $pair delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $scene] 0]
            if {$path eq ""} { error "kcf trim: no $delay path at $scene" }
            dict set worst $mode $delay [get_property $path slack]
            dict set worst $mode ${delay}_end [get_full_name [get_property $path endpoint]]
        }
    }
    return $worst
}

# The stage times the functional constraints as the repairs did, with their
# tighter reset budget, and the shift constraints beside them. The first
# mode that is named takes the place of the stage's own, so the functional
# constraints are read again into it. The wires come first, because the port
# budgets refer to the register nearest the mean clock arrival, which the
# wires set, and again for the new scenes.
kcf_trim_extract $def $spef
set_mode func
source $::env(KCF_ROOT)/flow/constraints.tcl
read_sdc -mode shift $shift_sdc
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_spef $spef
set before [kcf_trim_worst $scenes]

# ----------------------------------------------------------------------------
# Hold on sign-off's parasitics
# ----------------------------------------------------------------------------

# The routed repair extracts with the layout tool's own engine, whose wires
# are slower, so a few hold paths that it left at its margin are short on
# sign-off's parasitics. Those are repaired here, before any removal.
# The layout tool's options of that repair come with its settings.
set least_hold [tcl::mathfunc::min [dict get $before func min] [dict get $before shift min]]
set added 0
if {$least_hold < $hold_margin} {
    set count [llength [get_cells -quiet hold*]]
    global_route -start_incremental
    repair_timing -hold -hold_margin $trim_margin -setup_margin $setup_margin {*}$::env(KCF_HOLD_MISSED_ARGS)
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    set added [expr {[llength [get_cells -quiet hold*]] - $count}]
    kcf_trim_extract $def $spef
    set before [kcf_trim_worst $scenes]
}
puts "kcf trim: least hold [format %.2f $least_hold] ps on sign-off's parasitics, $added hold buffers added"

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------

proc kcf_trim_passes {cell} {
    set name [get_name $cell]
    expr {[string match hold* $name] || [string match rebuffer* $name]
          || [regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]}
}

# The SRAM views mark their cells as memories, not as macros.
proc kcf_trim_is_memory {cell} {
    expr {[get_property $cell is_memory] || [get_property $cell is_macro]}
}

proc kcf_trim_is_endpoint {cell} {
    expr {[get_property $cell is_sequential] || [kcf_trim_is_memory $cell]
          || [get_property $cell is_clock_gate]}
}

proc kcf_trim_is_port {object} {
    expr {[sta::object_type $object] eq "Port"}
}

proc kcf_trim_output {cell} {
    get_pins -of_objects $cell -filter "direction == output"
}

proc kcf_trim_driver {net} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $driver] != 1} { error "kcf trim: net [get_full_name $net] has no single driver" }
    return $driver
}

# A pin that no path reaches has no finite arrival or slack, and its
# buffers stay.
proc kcf_trim_finite {args} {
    foreach value $args {
        if {![string is double -strict $value] || $value in {Inf -Inf INF -INF NaN}} { return 0 }
        if {abs($value) > 1e20} { return 0 }
    }
    return 1
}

# Least arrival at FF on each edge. The fast corner gives the least.
proc kcf_trim_arrivals {object} {
    list [get_property $object arrival_min_rise] [get_property $object arrival_min_fall]
}

# A tree starts at the first driver upstream that is not a buffer or an
# inverter. Every net has one driver, so the buffers on the way from the
# root to an endpoint are fixed.
proc kcf_trim_root {net} {
    while 1 {
        set driver [kcf_trim_driver $net]
        if {[kcf_trim_is_port $driver]} { return $net }
        set cell [get_cells -of_objects $driver]
        if {![kcf_trim_passes $cell]} { return $net }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}

# Walks a tree from the root. Each endpoint gets its chain of hold buffers,
# each hold buffer the pins that it drives, and each hold buffer that feeds
# logic before an endpoint is marked.
proc kcf_trim_walk {net chain tree_name} {
    upvar 1 $tree_name tree
    set driver [kcf_trim_driver $net]
    set owner ""
    if {![kcf_trim_is_port $driver]} {
        set name [get_name [get_cells -of_objects $driver]]
        if {[string match hold* $name]} { set owner $name }
    }

    set feeds_logic 0
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        dict set tree endpoints [get_full_name $port] [list $port $chain]
        if {$owner ne ""} { dict lappend tree loads $owner $port }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {$owner ne ""} { dict lappend tree loads $owner $pin }
        set cell [get_cells -of_objects $pin]
        if {[kcf_trim_passes $cell]} {
            set next_chain $chain
            if {[string match hold* [get_name $cell]]} { lappend next_chain [get_name $cell] }
            set output [get_nets -quiet -of_objects [kcf_trim_output $cell]]
            if {$output ne "" && [kcf_trim_walk $output $next_chain tree]} {
                set feeds_logic 1
                if {[string match hold* [get_name $cell]]} { dict set tree logic [get_name $cell] 1 }
            }
        } elseif {[kcf_trim_is_endpoint $cell]} {
            dict set tree endpoints [get_full_name $pin] [list $pin $chain]
        } else {
            set feeds_logic 1
        }
    }
    return $feeds_logic
}

set hold_buffers [get_cells -quiet hold*]
if {![llength $hold_buffers]} { error "kcf trim: the design has no hold buffer (hold*)" }

set roots {}
foreach buffer $hold_buffers {
    set input [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    set root [kcf_trim_root $input]
    dict set roots [get_full_name $root] $root
}

# ----------------------------------------------------------------------------
# Choice of buffers
# ----------------------------------------------------------------------------

# A buffer's loss is the rise in least arrival from the driver of its input
# to each pin that it drives, so its own delay and both wires count. The
# loss of buffers in one chain adds up, and each endpoint's hold slack at FF
# must stay above the margin after every loss on its chain.
set chosen       {}
set kept_logic   0
set kept_setup   0
set kept_hold    0
set sram_buffers {}
set setup_floor  [expr {$setup_margin + $setup_allowance}]
set predicted    {}
foreach {root_name root} $roots {
    set tree [dict create endpoints {} loads {} logic {}]
    kcf_trim_walk $root {} tree
    set root_setup [get_property [kcf_trim_driver $root] slack_max]
    if {![kcf_trim_finite $root_setup]} { set root_setup Inf }

    # A pin's least slack is the least over the scenes of both modes.
    set budget {}
    set held {}
    dict for {endpoint entry} [dict get $tree endpoints] {
        lassign $entry object chain
        set slack [get_property $object slack_min]
        if {![kcf_trim_finite $slack]} { set slack -Inf }
        dict set budget $endpoint [expr {$slack - $trim_margin - $hold_allowance}]
        set setup [get_property $object slack_max]
        if {[kcf_trim_finite $setup] && $setup < $setup_floor} { dict set held $endpoint 1 }

        # Paths between the two clocks get no common-path credit, and
        # sign-off read them shortest, so their buffers stay. Only the
        # functional mode divides the register clock.
        set path [lindex [find_timing_paths -to $object -path_delay min -scenes fast] 0]
        if {$path ne "" && [get_property $path startpoint_clock] ne ""
                && [get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
            dict set held $endpoint 1
        }
        if {[kcf_trim_is_port $object]} continue
        if {[kcf_trim_is_memory [get_cells -of_objects $object]]} {
            foreach buffer $chain { dict set sram_buffers $buffer 1 }
        }
    }

    set losses {}
    dict for {buffer loads} [dict get $tree loads] {
        set input [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]]
        lassign [kcf_trim_arrivals [kcf_trim_driver $input]] rise fall
        set loss 0.0
        foreach load $loads {
            lassign [kcf_trim_arrivals $load] load_rise load_fall
            if {![kcf_trim_finite $rise $fall $load_rise $load_fall]} {
                set loss Inf
                break
            }
            set loss [expr {max($loss, $load_rise - $rise, $load_fall - $fall)}]
        }
        lappend losses [list $buffer $loss]
    }

    # The cheapest buffers go first, so the most are removed.
    foreach entry [lsort -real -index 1 $losses] {
        lassign $entry buffer loss
        if {[dict exists $tree logic $buffer]} {
            incr kept_logic
            continue
        }
        set ends {}
        dict for {endpoint entry} [dict get $tree endpoints] {
            if {$buffer in [lindex $entry 1]} { lappend ends $endpoint }
        }
        set setup_ok [expr {$root_setup >= $setup_floor}]
        set hold_ok  [llength $ends]
        foreach end $ends {
            if {[dict exists $held $end]} { set setup_ok 0 }
            if {[dict get $budget $end] < $loss} { set hold_ok 0 }
        }
        if {!$setup_ok} {
            incr kept_setup
        } elseif {!$hold_ok} {
            incr kept_hold
        } else {
            foreach end $ends {
                dict set budget $end [expr {[dict get $budget $end] - $loss}]
                dict set predicted $end [expr {[dict get $budget $end] + $trim_margin + $hold_allowance}]
            }
            lappend chosen $buffer
        }
    }
}

# Named buffers are removed regardless, to see the check below refuse the
# result. The flow never sets this.
set forced {}
if {[info exists ::env(KCF_HOLD_TRIM_FORCE)]} {
    foreach name $::env(KCF_HOLD_TRIM_FORCE) {
        if {[llength [get_cells -quiet $name]] != 1 || ![string match hold* $name]} {
            error "kcf trim: forced buffer $name is not a hold buffer of the design"
        }
        if {$name ni $chosen} {
            lappend chosen $name
            lappend forced $name
        }
    }
}

set sram_count 0
foreach buffer $chosen {
    if {[dict exists $sram_buffers $buffer]} { incr sram_count }
}

# ----------------------------------------------------------------------------
# Removal and routing
# ----------------------------------------------------------------------------

# The nets on both sides of each buffer are noted by name, because the
# removal keeps one of them and that one keeps wires to the old pins.
set block [ord::get_db_block]
set touched {}
foreach buffer $chosen {
    foreach pin [get_pins -of_objects [get_cells $buffer]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { lappend touched [get_full_name $net] }
    }
}
set touched [lsort -unique $touched]

# The removal command takes every buffer of the design when given none, so
# an empty choice skips the removal and its routing.
set rerouted 0
if {[llength $chosen]} {
    global_route -start_incremental
    remove_buffers [get_cells $chosen]

    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    global_route -end_incremental
}

detailed_route -output_drc $drc_report -verbose 1

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

if {![file exists $drc_report]} { error "kcf trim: the router wrote no report $drc_report" }
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file

kcf_trim_extract $def $spef
set after [kcf_trim_worst $scenes]

set row "%-30s %10s %10s"
puts "kcf trim: [llength $chosen] of [llength $hold_buffers] hold buffers removed, $sram_count on SRAM inputs,\
      [expr {[llength $chosen] - $sram_count}] others, [llength $forced] forced"
puts "kcf trim: kept $kept_logic that feed logic, $kept_setup for setup or between the clocks, $kept_hold for hold"
puts "kcf trim: $rerouted nets routed again, $violations router violations"
if {[dict size $predicted]} {
    puts "kcf trim: least hold foreseen at the trimmed endpoints [format %.2f [tcl::mathfunc::min {*}[dict values $predicted]]] ps"
}
puts [format $row "" before after]
foreach mode {func shift} {
    puts [format $row "$mode setup at SS (ps)" [format %.2f [dict get $before $mode max]] [format %.2f [dict get $after $mode max]]]
    puts [format $row "$mode hold at FF (ps)" [format %.2f [dict get $before $mode min]] [format %.2f [dict get $after $mode min]]]
    puts "kcf trim: $mode worst setup at [dict get $after $mode max_end], worst hold at [dict get $after $mode min_end]"
}

# Setup must keep its margin, or where the tighter reset budget already
# takes it below, lose nothing. Hold keeps the repair's margin in each mode.
set faults {}
foreach mode {func shift} {
    set setup_limit [expr {min($setup_margin, [dict get $before $mode max] - 0.5)}]
    if {[dict get $after $mode max] < $setup_limit} {
        lappend faults "$mode setup [format %.2f [dict get $after $mode max]] ps at SS is below [format %.2f $setup_limit] ps"
    }
    if {[dict get $after $mode min] < $hold_margin} {
        lappend faults "$mode hold [format %.2f [dict get $after $mode min]] ps at FF is below the $hold_margin ps margin"
    }
}
if {$violations} {
    lappend faults "the router left $violations violations"
}
if {![design_is_routed]} {
    lappend faults "nets are left unrouted"
}
if {[llength $faults]} {
    error "kcf trim: refused, [join $faults {, }]"
}
