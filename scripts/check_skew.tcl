# ============================================================================
# check_skew.tcl : skew of clk over all its sinks
# ============================================================================

# An ideal clock has no skew to measure, and the timer still gives its pins
# the untreed wire delay, so only a built tree is taken.
if {$::env(KCF_CLOCKS) ne "propagated"} {
    error "kcf skew: clocks must be propagated, not $::env(KCF_CLOCKS)"
}

source [file join [file dirname [info script]] check_read_layout.tcl]

set skew_limit 80.0
set faults     {}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Clock gates belong to the tree, so only register and macro clock pins count.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master]} { lappend sinks $pin }
}
set sink_names [lmap pin $sinks { get_full_name $pin }]

set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
foreach sram $srams {
    if {"[get_full_name $sram]/clk" ni $sink_names} {
        lappend faults "SRAM [get_full_name $sram] has no clock pin on clk"
    }
}
if {[llength $sinks] == 0} {
    error "kcf skew: clk has no sinks"
}

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

# Every sink is judged by its late arrival, so the derate scales all of them
# alike and is not taken for skew.
set earliest Inf
set latest   -Inf
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival in {Inf -Inf INF -INF}} {
        lappend faults "sink [get_full_name $pin] has no clock arrival ($arrival)"
        continue
    }
    if {$arrival < $earliest} {
        set earliest       $arrival
        set earliest_pin   [get_full_name $pin]
    }
    if {$arrival > $latest} {
        set latest         $arrival
        set latest_pin     [get_full_name $pin]
    }
}
if {$earliest == Inf} {
    error "kcf skew: no sink of clk has an arrival"
}
set skew [expr {$latest - $earliest}]
if {$skew > $skew_limit} {
    lappend faults [format "skew %.1f ps is over %.0f ps" $skew $skew_limit]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "kcf skew %s: earliest %.1f ps at %s" $corner $earliest $earliest_pin]
puts [format "kcf skew %s: latest %.1f ps at %s" $corner $latest $latest_pin]
foreach line [lrange $faults 0 19] {
    puts "kcf skew $corner: $line"
}
puts [format "kcf skew %s: %.1f ps over %d sinks of clk (%d SRAMs), limit %.0f ps; %s clocks, parasitics %s" \
    $corner $skew [llength $sinks] [llength $srams] $skew_limit $::env(KCF_CLOCKS) [file tail $parasitics]]
if {[llength $faults]} {
    error "kcf skew $corner: [llength $faults] faults"
}
