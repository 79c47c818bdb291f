# ============================================================================
# check_stall.tcl : stall network slack and transition at one corner
# ============================================================================

source [file join [file dirname [info script]] check_read_layout.tcl]

set faults {}

proc fault {text} { lappend ::faults $text }

# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------

set stall_cells [get_cells -hierarchical u_output.stall_q*]
if {[llength $stall_cells] != 1} {
    error "kcf stall: [llength $stall_cells] cells match u_output.stall_q*"
}
set stall_output [get_pins -of_objects $stall_cells -filter "direction == output"]

# The network is the buffered tree and the enable logic behind it, up to the
# clock gates and registers that it freezes.
set pending [list $stall_output]
set nets {}
set endpoints {}
set gated {}
array set seen {}
while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    lappend nets $net
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            lappend gated [get_full_name $cell]
            lappend endpoints $load
        } elseif {[get_property $cell is_sequential] || [string match fakeram* $master]} {
            lappend endpoints $load
        } else {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend pending $output
            }
        }
    }
}

# A bank gate whose enable is local sits behind a unit gate that the stall
# reaches, so its clock stops in the same cycle. The clock pin of such a gate
# is traced back through the clock buffers to the gate that feeds it.
proc feeding_gate {gate} {
    set pin [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} { return "" }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} { return [get_full_name $cell] }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return "" }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $pin] != 1} { return "" }
    }
}

# Registers that the stall never freezes: the skid buffers and counters of the
# input, the output skid buffer and the stall register, and the register
# interface.
set free_registers {u_input.* u_output.* u_csr.*}

proc gated_registers {gate} {
    set registers {}
    set pending [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $pending]} {
        set pin [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $cell is_sequential] && ![string match ICG* [get_property $cell ref_name]]} {
                lappend registers [get_full_name $cell]
            } else {
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return $registers
}

set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set behind 0
set free_gates 0
foreach gate $clock_gates {
    set name [get_full_name $gate]
    if {$name in $gated} continue
    set feeder $name
    set depth 0
    while {$feeder ne "" && $feeder ni $gated && $depth < 8} {
        set feeder [feeding_gate [get_cells $feeder]]
        incr depth
    }
    if {$feeder ne "" && $feeder in $gated} {
        incr behind
        continue
    }
    set registers [gated_registers $gate]
    set frozen [lsearch -all -inline -not -regexp $registers \
        "^([join [lmap pattern $free_registers { string map {. \\. * .*} $pattern }] |])"]
    if {![llength $registers] || [llength $frozen]} {
        fault "clock gate $name is neither reached by the stall nor behind a gate that is, and clocks [lindex [concat $frozen $registers] 0]"
    } else {
        incr free_gates
    }
}
set endpoint_names [lmap pin $endpoints { get_full_name $pin }]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set sram_gates {}
foreach sram $srams {
    set name [get_full_name $sram]
    if {"$name/ce_in" ni $endpoint_names} {
        fault "SRAM $name has its ce_in off the stall"
    }

    # Each SRAM is clocked by a gate of its own whose enable the stall reaches
    set clock_pin [get_pins $name/clk]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set gate [expr {[llength $driver] == 1 ? [get_cells -of_objects $driver] : ""}]
    if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
        fault "SRAM $name is not clocked by a clock gate"
    } elseif {[get_full_name $gate] ni $gated} {
        fault "SRAM $name is clocked by [get_full_name $gate], whose enable is off the stall"
    } elseif {[llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] != 1} {
        fault "SRAM gate [get_full_name $gate] clocks more than its SRAM"
    } else {
        lappend sram_gates [get_pins [get_full_name $gate]/ENA]
    }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set slack {}
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $stall_cells -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        fault "no $check path starts at the stall register"
        dict set slack $check NaN
        continue
    }
    set worst [get_property [lindex $paths 0] slack]
    if {![string is double -strict $worst]} {
        fault "$check slack of the stall reads $worst"
        dict set slack $check NaN
        continue
    }
    dict set slack $check $worst
    if {$worst < 0} {
        fault [format "%s slack %.1f ps to %s" $check $worst \
            [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
}

# The same at the SRAM gate enables alone
set sram_slack {}
foreach {check delay} {setup max hold min} {
    set worst NaN
    if {[llength $sram_gates]} {
        set paths [find_timing_paths -from $stall_cells -to $sram_gates -path_delay $delay \
            -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            set worst [get_property [lindex $paths 0] slack]
        }
    }
    if {![string is double -strict $worst] || $worst eq "NaN"} {
        fault "no $check path from the stall register to an SRAM gate enable"
        set worst NaN
    }
    dict set sram_slack $check $worst
}

# ----------------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------------

# The SRAM views give their pins no limit of their own, and the timer does not
# apply their library default to inputs, so it is read here.
set sram_limit {}
foreach macro $macros {
    set view [open $platform/lib/NLDM/$macro.lib]
    set text [read $view]
    close $view
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text all unit] ||
        ![regexp {default_max_transition\s*:\s*([0-9.]+)} $text all limit]} {
        error "kcf stall: no default transition limit in the view of $macro"
    }
    dict set sram_limit $macro [expr {$unit eq "ns" ? 1000.0 * $limit : $limit}]
}

# The timer lists each pin of a net that has a Liberty limit, with its limit
# and its worst slew. A pin that it leaves out has no limit to check against.
set largest_slew 0.0
set largest_pin  none
set worst_slew   0.0
set worst_limit  0.0
set worst_margin Inf
set worst_pin    none
set checked_pins 0
foreach net $nets {
    sta::with_output_to_variable text {
        report_check_types -max_slew -net $net -max_count 100000 -digits 2
    }
    set table [lindex [regexp -inline {\n-{20,}\n(.*)$} $text] 1]
    set rows {}
    foreach line [split [string trim $table] "\n"] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)$} \
                [string trim $line] all pin limit slew]} {
            error "kcf stall: unparsed line '$line' in the slew report of [get_full_name $net]"
        }
        lappend rows $all $pin $limit $slew
    }
    set listed [lmap {all pin limit slew} $rows { set pin }]
    foreach pin [get_pins -of_objects $net] {
        set name [get_full_name $pin]
        if {$name in $listed} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![dict exists $sram_limit $master]} {
            fault "pin $name has no transition limit"
            continue
        }
        lappend rows {} $name [dict get $sram_limit $master] [get_property $pin slew_max]
    }
    foreach {all pin limit slew} $rows {
        incr checked_pins
        if {$slew > $largest_slew} {
            set largest_slew $slew
            set largest_pin  $pin
        }
        if {$limit - $slew < $worst_margin} {
            set worst_margin [expr {$limit - $slew}]
            set worst_slew   $slew
            set worst_limit  $limit
            set worst_pin    $pin
        }
        if {$slew > $limit} {
            fault "transition $slew ps at $pin is over its limit of $limit ps"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "kcf stall %s: %d nets, %d endpoints, %d clock gates (%d on the stall, %d behind them, %d on registers that it never freezes), %d SRAMs; %s clocks, parasitics %s" \
    $corner [llength $nets] [llength $endpoints] [llength $clock_gates] [llength $gated] $behind $free_gates [llength $srams] \
    $::env(KCF_CLOCKS) [file tail $parasitics]]
puts [format "kcf stall %s: %d of %d SRAM gate enables on the stall, setup slack %s ps, hold slack %s ps" \
    $corner [llength $sram_gates] [llength $srams] \
    [expr {[dict get $sram_slack setup] eq "NaN" ? "none" : [format %.1f [dict get $sram_slack setup]]}] \
    [expr {[dict get $sram_slack hold] eq "NaN" ? "none" : [format %.1f [dict get $sram_slack hold]]}]]
foreach line [lrange $faults 0 19] {
    puts "kcf stall $corner: $line"
}
puts [format "kcf stall %s: largest transition %.1f ps at %s" $corner $largest_slew $largest_pin]
puts [format "kcf stall %s: setup slack %.1f ps, hold slack %.1f ps, transition %.1f ps, least margin %.1f ps of %.0f ps at %s (%d pins)" \
    $corner [dict get $slack setup] [dict get $slack hold] $largest_slew [expr {$worst_limit - $worst_slew}] \
    $worst_limit $worst_pin $checked_pins]
if {[llength $faults]} {
    error "kcf stall $corner: [llength $faults] faults"
}
