# ============================================================================
# idle_power.tcl : block power of the final layout from activity
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set macros    {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64}
set label     $::env(KCF_LABEL)
set limit_mw  $::env(KCF_LIMIT_MW)
set least_pct $::env(KCF_ANNOTATED_PCT)
set table     $::env(KCF_TABLE)

foreach name {KCF_ODB KCF_SDC KCF_PARASITICS KCF_ACTIVITY} {
    if {![file readable $::env($name)]} {
        error "kcf $label: $name $::env($name) is not readable"
    }
}

# An empty power limit reports the figure alone.
if {$limit_mw ne "" && (![string is double -strict $limit_mw] || $limit_mw <= 0)} {
    error "kcf $label: limit '$limit_mw' is not a power in mW"
}
if {![string is double -strict $least_pct] || $least_pct <= 0 || $least_pct > 100} {
    error "kcf $label: '$least_pct' is not a share of pins in percent"
}

# ----------------------------------------------------------------------------
# Views, typical corner
# ----------------------------------------------------------------------------

# The first library read sets the units, so the cells come before the SRAMs.
foreach vt {RVT LVT SLVT} {
    set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]
    if {[llength $libraries] == 0} {
        error "kcf $label: no TT view of the $vt cells"
    }
    foreach library $libraries {
        if {[string match *FAKE* $library]} continue
        read_liberty $library
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(KCF_ODB)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The port budgets of the constraints read the built clock tree.
set ::clock_tree_built 1
read_sdc $::env(KCF_SDC)

read_spef $::env(KCF_PARASITICS)
sta::with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> bare_drivers]} {
    error "kcf $label: no count of drivers without parasitics"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_saif -scope $::env(KCF_SCOPE) $::env(KCF_ACTIVITY)

# The window is the file's duration, counted in clk periods.
set handle [open $::env(KCF_ACTIVITY)]
set head [read $handle 4096]
close $handle
if {![regexp {\(TIMESCALE\s+1\s+ps\)} $head] || ![regexp {\(DURATION\s+(\d+)\)} $head -> duration_ps]} {
    error "kcf $label: no duration in ps in $::env(KCF_ACTIVITY)"
}
set period_ps [get_property [get_clocks clk] period]
set cycles [expr {round($duration_ps / $period_ps)}]
if {$cycles < 10000} {
    error "kcf $label: the activity covers $cycles clk cycles, fewer than 10000"
}

# A net held at X toggles nowhere in the file, whatever it does in silicon.
set handle [open $::env(KCF_ACTIVITY)]
set entries 0
set unknown 0
while {[gets $handle line] >= 0} {
    if {[regexp {\(TX (\d+)\)} $line -> time_x]} {
        incr entries
        if {$time_x > 0} { incr unknown }
    }
}
close $handle
set unknown_pct [expr {$entries ? 100.0 * $unknown / $entries : 100.0}]

sta::with_output_to_variable text { report_activity_annotation }
puts $text
set annotated 0
set unannotated -1
foreach line [split $text "\n"] {
    if {[regexp -nocase {^\s*(vcd|saif)\s+(\d+)\s*$} $line -> origin count]} {
        incr annotated $count
    } elseif {[regexp -nocase {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
        set unannotated $count
    }
}
if {$unannotated < 0} {
    error "kcf $label: no count of unannotated pins"
}
set pins [expr {$annotated + $unannotated}]
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Rows of four figures in watts, by group or by instance
proc power_rows {text} {
    set number {^[-+]?[0-9.]+e[-+][0-9]+$}
    set rows {}
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        set figures [lsearch -all -inline -regexp $words $number]
        if {[llength $figures] != 4} continue
        dict set rows [lsearch -inline -not -regexp $words $number] $figures
    }
    return $rows
}

sta::with_output_to_variable text { report_power -digits 6 }
puts $text
set groups [power_rows $text]
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
        error "kcf $label: no $group row in the power report"
    }
}

set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 10} {
    error "kcf $label: [llength $srams] SRAM instances, expected 10"
}
sta::with_output_to_variable text { report_power -instances $srams -digits 6 }
set sram_rows [power_rows $text]
if {[dict size $sram_rows] != 10} {
    error "kcf $label: [dict size $sram_rows] SRAM rows in the instance report"
}
set macros_mw 0.0
dict for {name row} $sram_rows {
    set macros_mw [expr {$macros_mw + 1000.0 * [lindex $row 3]}]
}

set total_mw [expr {1000.0 * [lindex [dict get $groups Total] 3]}]
set logic_mw [expr {$total_mw - $macros_mw}]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set handle [open $table w]
puts $handle [format "%-16s %10s %10s %10s %10s" group internal switching leakage total]
puts $handle [format "%-16s %10s %10s %10s %10s" "" mW mW mW mW]
foreach group {Sequential Combinational Clock Macro Total} {
    puts $handle [format "%-16s %10.4f %10.4f %10.4f %10.4f" [string tolower $group] \
        {*}[lmap value [dict get $groups $group] { expr {1000.0 * $value} }]]
}
puts $handle ""
puts $handle [format "%-28s %12.4f mW" "SRAM macros, 10 instances" $macros_mw]
puts $handle [format "%-28s %12.4f mW" "logic, total less macros" $logic_mw]
if {$limit_mw ne ""} {
    puts $handle [format "%-28s %12.4f mW" "limit" $limit_mw]
}
puts $handle [format "%-28s %12d" "window, clk cycles" $cycles]
puts $handle [format "%-28s %12d" "pins annotated" $annotated]
puts $handle [format "%-28s %12d" "pins unannotated" $unannotated]
puts $handle [format "%-28s %12d" "file entries at X" $unknown]
puts $handle [format "%-28s %12d" "drivers without parasitics" $bare_drivers]
puts $handle [format "%-28s %s" "parasitics" $::env(KCF_PARASITICS)]
puts $handle [format "%-28s %s" "activity" $::env(KCF_ACTIVITY)]
close $handle

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "kcf %s: %d of %d pins annotated (%.2f%%), %d unannotated, %d drivers without parasitics" \
    $label $annotated $pins $annotated_pct $unannotated $bare_drivers]
puts [format "kcf %s: %d of %d entries of the activity file at X for some time" $label $unknown $entries]
set verdict [expr {$limit_mw eq "" ? "no limit" : [format "limit %.2f mW" $limit_mw]}]
puts [format "kcf %s: total %.2f mW over %d cycles (logic %.2f, SRAM macros %.2f), %s" \
    $label $total_mw $cycles $logic_mw $macros_mw $verdict]

if {$annotated_pct < $least_pct} {
    error [format "kcf %s: activity covers %.2f%% of the pins, less than %s%%" $label $annotated_pct $least_pct]
}
if {$unknown_pct > 100.0 - $least_pct} {
    error [format "kcf %s: %.2f%% of the activity file's entries are at X for some time" $label $unknown_pct]
}
if {$limit_mw ne "" && $total_mw > $limit_mw} {
    error [format "kcf %s: power %.2f mW of logic and SRAM macros is over the limit of %.2f mW" $label $total_mw $limit_mw]
}
