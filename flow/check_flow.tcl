# ============================================================================
# check_flow.tcl : stop on open constraints, bad macros or supplies
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# The flow's own copies of the constraints drop what matched nothing, so the
# source file is read again with every query counting its empty answers.
set ::kcf_unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::kcf_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::kcf_plain_QUERY {*}$args]]
        set options [lrange $args 0 end-1]
        if {"-of_objects" ni $options && "-filter" ni $options} {
            foreach pattern [lindex $args end] {
                set one [uplevel 1 [list ::kcf_plain_QUERY {*}$options -quiet $pattern]]
                if {[llength $one] == 0} { lappend ::kcf_unmatched "QUERY $pattern" }
            }
        } elseif {[llength $found] == 0} {
            lappend ::kcf_unmatched "QUERY $args"
        }
        return $found
    }]
}
source $::env(KCF_SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::kcf_plain_$query ::$query
}
foreach miss $::kcf_unmatched {
    lappend faults "constraint matches nothing: $miss"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ----------------------------------------------------------------------------

# Scan inputs that are not stitched yet are the only gap allowed, and only
# before the chains exist.
set report $::env(REPORTS_DIR)/kcf_check_setup.rpt
check_setup -verbose > $report
set heading ""
set channel [open $report]
while {[gets $channel line] >= 0} {
    if {[regexp {^Warning: (.*)$} $line -> heading]} continue
    set pin [string trim $line]
    if {$heading eq "" || $pin eq ""} continue
    if {[string match "*unconstrained endpoints*" $heading] && [string match */SI $pin]} {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} continue
    }
    # Spare flops hold their clock low until an ECO wires them.
    if {[string match "*unclocked register*" $heading] && [regexp {^(spare_\d+)_dff\d/CLK$} $pin -> group]} {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "${group}_lo"} continue
    }
    lappend faults "$heading $pin"
}
close $channel

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend faults "macro $name is turned ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$box yMin] - [$core yMin] >= $row_height && [$core yMax] - [$box yMax] >= $row_height &&
        [$box xMin] - [$core xMin] >= $row_height && [$core xMax] - [$box xMax] >= $row_height} {
        lappend faults "macro $name touches no core edge"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# Cells that are not legalized yet stand off the rails, so the grid is judged
# with its fixed instances here and in full on the placed design.
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend faults "grid of $net_name: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault [lrange $faults 0 49] {
    puts "kcf check: $fault"
}
if {[llength $faults]} {
    error "kcf check: [llength $faults] faults"
}
puts "kcf check: constraints, macros and supplies clean"
