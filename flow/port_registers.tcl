# ============================================================================
# port_registers.tcl : registers that exchange data at the ports
# ============================================================================

# The resets reach registers all over the block, and the scan ports carry
# only the shift, so neither names port registers. Their registers are still
# reported on their own.
set clock_ports         [list]
set reset_ports         {rst_n s_axil_aresetn}
set scan_ports          [list]
set port_register_ports [list]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $reset_ports} continue
    if {[string match scan_* $name]} {
        lappend scan_ports $name
    } else {
        lappend port_register_ports $name
    }
}

# ----------------------------------------------------------------------------
# Registers behind a set of ports
# ----------------------------------------------------------------------------

# Returns a dict from each clock to the clock pins of its registers that
# capture from the inputs or launch to the outputs among the ports, and
# "gates" to the clock gates whose enables capture from them. A path that
# runs from an input to an output, or an output tied off, ends at no
# register. Any other end is an error, so that a new kind is not missed.
# A gate with an input on a tie cell holds some paths at a constant, and
# they end at its other inputs: the ID read multiplexer reads the revision
# cells so.
proc port_tied_gate {instance} {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            if {[string match TIE* [get_property [get_property $driver instance] ref_name]]} { return 1 }
        }
    }
    return 0
}

proc port_registers {ports} {
    set register_of {}
    foreach clock [all_clocks] {
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            dict set register_of [get_full_name [get_property $pin instance]] [list [get_name $clock] $pin]
        }
    }

    set found {gates {}}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only]
        } else {
            set ends [get_fanin -to $port -startpoints_only]
        }
        foreach end $ends {
            if {[get_property $end is_port]} continue
            set instance [get_property $end instance]
            set name [get_full_name $instance]
            if {[dict exists $register_of $name]} {
                lassign [dict get $register_of $name] clock pin
                dict lappend found $clock $pin
            } elseif {[string match ICG* [get_property $instance ref_name]]} {
                dict lappend found gates [get_pins -of_objects $instance -filter "name == CLK"]
            } elseif {[get_property $end direction] eq "output" && [get_property $end is_register_clock] == 0
                      && [llength [get_pins -of_objects $instance -filter "direction == input"]] == 0} {
                continue
            } elseif {[port_tied_gate $instance]} {
                continue
            } else {
                error "port registers: [get_full_name $end] behind [get_full_name $port] is neither a register, a clock gate nor a tie"
            }
        }
    }
    dict for {key pins} $found {
        dict set found $key [lsort -unique $pins]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Clock insertion at a set of pins
# ----------------------------------------------------------------------------

# Earliest early and latest late arrival of each clock edge, counted from
# the same edge at the clock port, as a dict of {edge side} to {time pin}.
# Call it with the derates unset to get the figures of the timing model.
proc insertion {clock pins} {
    set source [get_ports [get_property [lindex [get_clocks $clock] 0] sources]]
    set found {}
    foreach edge {rise fall} {
        set start_min [get_property $source arrival_min_$edge]
        set start_max [get_property $source arrival_max_$edge]
        set earliest Inf
        set latest   -Inf
        foreach pin $pins {
            set early [get_property $pin arrival_min_$edge]
            set late  [get_property $pin arrival_max_$edge]
            if {![string is double -strict $early] || ![string is double -strict $late]
                || abs($early) == Inf || abs($late) == Inf} {
                error "port registers: [get_full_name $pin] has no $edge arrival of $clock"
            }
            set early [expr {$early - $start_min}]
            set late  [expr {$late - $start_max}]
            if {$early < $earliest} { set earliest $early; set earliest_pin $pin }
            if {$late > $latest}    { set latest $late;    set latest_pin $pin }
        }
        if {[llength $pins] == 0} {
            error "port registers: no pins of $clock to measure"
        }
        dict set found [list $edge min] [list $earliest [get_full_name $earliest_pin]]
        dict set found [list $edge max] [list $latest   [get_full_name $latest_pin]]
    }
    return $found
}
