# ============================================================================
# port_paths.tcl : worst port paths of each edge
# ============================================================================

source [file join [file dirname [info script]] check_read_layout.tcl]

# Ports by edge, from the pin contract
set edges {}
set handle [open $::env(KCF_PIN_CONTRACT)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "pin,*" $line]} {
        continue
    }
    lassign [split $line ,] name direction edge
    if {$edge eq "grid" || $name in {clk s_axil_aclk}} {
        continue
    }
    dict lappend edges "$edge $direction" $name
}
close $handle
if {[dict size $edges] == 0} {
    error "kcf ports: no ports read from $::env(KCF_PIN_CONTRACT)"
}

# ----------------------------------------------------------------------------
# Worst setup path from each edge's inputs and to its outputs
# ----------------------------------------------------------------------------

foreach key [lsort [dict keys $edges]] {
    lassign $key edge direction
    set ports [get_ports [dict get $edges $key]]
    if {$direction eq "INPUT"} {
        set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
        set kind  "pin to register"
    } else {
        set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
        set kind  "register to pin"
    }
    if {[llength $paths] == 0} {
        puts [format "kcf ports: %-5s %-15s %4d ports, no timed path" $edge $kind [llength $ports]]
        continue
    }
    # The kit's Liberty gives times in ps.
    set path [lindex $paths 0]
    puts [format "kcf ports: %-5s %-15s %4d ports, slack %7.1f ps, %s to %s" $edge $kind \
        [llength $ports] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
