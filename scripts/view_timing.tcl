# ============================================================================
# view_timing.tcl : port timing of the view or flat layout
# ============================================================================

set timing $::env(KCF_TIMING)
set corner $::env(KCF_CORNER)

if {$timing ni {view flat}} {
    error "kcf views: timing $timing is neither view nor flat"
}
if {$corner ni {SS FF}} {
    error "kcf views: corner $corner is neither SS nor FF"
}
set inputs [list KCF_SDC]
if {$timing eq "view"} {
    lappend inputs KCF_VIEW_LIB KCF_TOP
} else {
    lappend inputs KCF_ODB KCF_SPEF
}
foreach name $inputs {
    if {![file readable $::env($name)]} { error "kcf views: $name $::env($name) is not readable" }
}

# ----------------------------------------------------------------------------
# Design of one corner
# ----------------------------------------------------------------------------

# The cell and SRAM libraries are read in both timings, so that the
# constraints find the same library cells.
foreach lib $::env(KCF_LIBS) {
    read_liberty $lib
}

if {$timing eq "view"} {
    read_liberty $::env(KCF_VIEW_LIB)
    read_verilog $::env(KCF_TOP)
    link_design kcf_top
} else {
    read_db   $::env(KCF_ODB)
    read_spef $::env(KCF_SPEF)
}

# The port budgets refer to the built tree. The flat timing places them at
# the port register nearest the midpoint of the port registers' insertion,
# where the views' tree arcs place them, and not at the register nearest the
# mean of all registers that the constraints name: once the constraints have
# read the reference rule, the rule is redirected for this session.
set ::clock_tree_built 1
if {$timing eq "flat"} {
    set port_register_script [file join [file dirname [info script]] .. flow port_registers.tcl]

    # The port register rule needs the clocks, so it is read at the first call.
    proc kcf_port_reference {clock} {
        global port_register_ports port_register_script
        if {[info commands ::port_registers] eq ""} {
            uplevel #0 [list source $port_register_script]
        }
        set_propagated_clock [get_clocks $clock]
        set registers [port_registers $port_register_ports]
        set pins [dict get $registers [get_name [get_clocks $clock]]]
        set measured [insertion $clock $pins]
        set midpoint [expr {([lindex [dict get $measured {rise min}] 0] + [lindex [dict get $measured {rise max}] 0]) / 2}]
        set source [get_ports [get_property [lindex [get_clocks $clock] 0] sources]]
        set start [expr {([get_property $source arrival_min_rise] + [get_property $source arrival_max_rise]) / 2}]
        set best ""
        foreach pin $pins {
            set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $start}]
            if {$best eq "" || abs($arrival - $midpoint) < $best_gap} {
                set best $pin
                set best_gap [expr {abs($arrival - $midpoint)}]
            }
        }
        puts [format "kcf views: budget reference %s %.3f %.3f %s" $clock $midpoint $best_gap [get_full_name $best]]
        list -clock $clock -reference_pin $best
    }

    proc kcf_redirect_reference {command code result operation} {
        if {[string match */signoff/sdc.tcl [lindex $command end]] && [info commands ::kcf_mean_reference] eq ""} {
            rename ::at_mean_arrival ::kcf_mean_reference
            proc ::at_mean_arrival {clock} { kcf_port_reference $clock }
        }
    }
    trace add execution source leave kcf_redirect_reference
}
read_sdc $::env(KCF_SDC)
set_propagated_clock [all_clocks]
if {$timing eq "flat"} {
    trace remove execution source leave kcf_redirect_reference
    if {[info commands ::kcf_mean_reference] eq ""} {
        error "kcf views: the constraints never read the reference rule"
    }
}

puts "kcf views: session $timing $corner"
if {$timing eq "view"} {
    puts "kcf views: view $::env(KCF_VIEW_LIB)"
} else {
    foreach clock {clk s_axil_aclk} {
        puts [format "kcf views: mean arrival %s %.3f" $clock [mean_clock_arrival $clock]]
    }
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set clock_ports {clk s_axil_aclk}
set reset_ports {rst_n s_axil_aresetn}

proc ports_of {direction patterns {skip {}}} {
    set found {}
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq $direction && $name ni $skip} {
            lappend found $name
        }
    }
    return $found
}

set groups [dict create]
dict set groups west_in  [ports_of input  {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*]}]
dict set groups west_out [ports_of output {s_axis_tready}]
dict set groups east_in  [ports_of input  {m_axis_tready}]
dict set groups east_out [ports_of output {m_axis_*}]
dict set groups axil_in  [ports_of input  {s_axil_*} [concat $clock_ports $reset_ports]]
dict set groups axil_out [ports_of output {s_axil_*}]
dict set groups irq      [ports_of output {irq}]
dict set groups resets   [ports_of input  $reset_ports]

# Every signal port outside the clocks and scan must fall in one group.
set grouped [concat {*}[dict values $groups]]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [string match scan_* $name] || $name in {VDD VSS}} continue
    set count [llength [lsearch -all -exact $grouped $name]]
    if {$count != 1} {
        puts "kcf views: port $name in $count groups"
    }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Setup at the slow corner, hold at the fast one
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]

proc worst_path {delay arguments} {
    set worst {}
    foreach path [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc is_port {pin} {
    expr {[get_property $pin is_port] == 1}
}

proc path_line {path} {
    format "%.3f %s %s %s %s" [get_property $path slack] \
        [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# The path is reported again from its two ends, for the reader of the log
# and for its clock reconvergence pessimism. An input that reaches the view
# under both clocks has a path in each group, so the report keeps to the
# group of the capturing clock.
proc report_row {group kind check delay path} {
    puts "kcf views: row $group $kind $check [path_line $path]"
    puts "kcf views: path begin"
    report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] \
        -path_delay $delay -path_group [get_name [get_property $path endpoint_clock]] \
        -format full_clock_expanded -digits 3
    puts "kcf views: path end"
}

set register_clock [all_registers -clock_pins]

set rows 0
dict for {group names} $groups {
    if {[llength $names] == 0} {
        puts "kcf views: group $group has no ports"
        continue
    }
    set ports [get_ports $names]
    set direction [get_property [lindex $ports 0] direction]

    # From inputs, the worst path to each endpoint. Those that end at an
    # output are through paths, the rest end at a register or a clock gate.
    # The worst is kept for each launching clock, because the view's slack
    # is moved by that clock's insertion before the group's worst is taken,
    # and the two resets lie on different clocks.
    set register [dict create]
    set through  [dict create]
    if {$direction eq "input"} {
        foreach path [find_timing_paths -from $ports -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            set kind  [expr {[is_port [get_property $path endpoint]] ? "through" : "register"}]
            set clock [get_name [get_property $path startpoint_clock]]
            if {![dict exists [set $kind] $clock]
                    || [get_property $path slack] < [get_property [dict get [set $kind] $clock] slack]} {
                dict set $kind $clock $path
            }
        }
    } else {
        set worst [worst_path $delay [list -from $register_clock -to $ports]]
        set any   [worst_path $delay [list -to $ports]]
        if {$any ne "" && ![is_port [get_property $any startpoint]]
                && ($worst eq "" || [get_property $any slack] < [get_property $worst slack] - 0.001)} {
            puts "kcf views: unclassified $group $check [path_line $any]"
        }
        if {$worst ne ""} {
            dict set register [get_name [get_property $worst endpoint_clock]] $worst
        }
    }

    if {![dict size $register]} {
        puts "kcf views: group $group has no register path"
    }
    foreach kind {register through} {
        dict for {clock path} [set $kind] {
            report_row $group $kind $check $delay $path
            incr rows
        }
    }
}

# Every grouped port, timed or not, so that an arc missing from the view
# shows even where it is not the worst of its group
foreach port [get_ports $grouped] {
    if {[get_property $port direction] eq "input"} {
        set path [worst_path $delay [list -from $port]]
    } else {
        set path [worst_path $delay [list -to $port]]
    }
    set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    puts "kcf views: timed [get_full_name $port] $slack"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The flat timing finds the port registers by the rule that the views were
# written with, and measures their insertion as the views' tree arcs do,
# without derates and at the rising edge of an ideal clock ramp.
if {$timing eq "flat"} {
    foreach clock {clk s_axil_aclk} {
        set reference [lindex [kcf_mean_reference $clock] end]
        puts [format "kcf views: reference %s %.3f %.3f %s" $clock [get_property $reference arrival_min_rise] \
            [get_property $reference arrival_max_rise] [get_full_name $reference]]
    }
    set registers [port_registers $port_register_ports]
    unset_timing_derate
    foreach clock {clk s_axil_aclk} {
        set pins [dict get $registers $clock]
        set measured [insertion $clock $pins]
        puts [format "kcf views: insertion %s %d %.3f %.3f" $clock [llength $pins] \
            [lindex [dict get $measured {rise min}] 0] [lindex [dict get $measured {rise max}] 0]]
        set early [lsort -real -index 0 [lmap pin $pins { list [get_property $pin arrival_min_rise] [get_full_name $pin] }]]
        set late  [lsort -real -decreasing -index 0 [lmap pin $pins { list [get_property $pin arrival_max_rise] [get_full_name $pin] }]]
        foreach {label ranked} [list earliest $early latest $late] {
            foreach entry [lrange $ranked 0 2] {
                puts [format "kcf views: insertion register %s %s %.3f %s" $clock $label {*}$entry]
            }
        }
    }
}

puts "kcf views: done $timing $corner $rows rows"
