# ============================================================================
# eco_apply.tcl : pin connections of a metal-only change list
# ============================================================================

read_db $::env(KCF_ECO_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::env(KCF_ECO_REACH) * $dbu}]
set eco   $::env(KCF_ECO_NAME)
set out   $::env(KCF_ECO_OUT)
file mkdir $out

set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# spare NAME KIND      the nearest free spare of KIND to the cells it joins
# connect PINS NET     each pin leaves its net and joins NET
# disconnect PIN       the pin leaves its net
# PIN is INSTANCE/PIN, NAME/PIN of a spare, or driver(PORT)/PIN; PINS is a
# PIN or loads(PIN), every load of the net on PIN. NET is of(PIN), the net
# on PIN before the change (a new net for an open spare output), leaf(CLOCK),
# the leaf net of CLOCK nearest to the pin, or net(NAME).
set spares  [dict create]
set changes {}
set channel [open $::env(KCF_ECO_CHANGES)]
while {[gets $channel line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        spare {
            lassign $words - name kind
            dict set spares $name $kind
        }
        connect - disconnect { lappend changes $words }
        endpoint {}
        default { error "kcf eco: cannot read '$line'" }
    }
}
close $channel

set kit [dict create]
set channel [open $::env(KCF_ROOT)/flow/kcf_spares.csv]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string match "#*" $line] || [string match "kind,*" $line]} continue
    lassign [split $line ,] kind cell count
    dict set kit $kind [list $cell $count]
}
close $channel

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

proc kcf_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The instance of a design pin reference, or "" for a spare's local name
proc kcf_design_inst {reference} {
    upvar 1 block block spares spares
    set instance [file dirname $reference]
    if {[regexp {^driver\((.+)\)$} $instance -> port]} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "kcf eco: no port $port" }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getInst] }
        }
        error "kcf eco: port $port has no driving cell"
    }
    if {[dict exists $spares $instance]} { return "" }
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { error "kcf eco: no instance $instance" }
    return $inst
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Each spare is taken from the free spares of its kind nearest to the mean
# place of the design cells that its lines name. A change that no spare
# within reach can make is refused.
proc kcf_references {words} {
    set found {}
    foreach word [lrange $words 1 end] {
        regsub {^(of|loads)\((.*)\)$} $word {\2} word
        if {[regexp {^(leaf|net)\(} $word]} continue
        lappend found $word
    }
    return $found
}

set used {}
set chosen [dict create]
set ::kcf_eco_spares {}
dict for {name kind} $spares {
    if {![dict exists $kit $kind]} { error "kcf eco: no spare kind $kind" }
    set points {}
    foreach words $changes {
        set references [kcf_references $words]
        if {[lsearch -glob $references "$name/*"] < 0} continue
        foreach reference $references {
            if {[string match "$name/*" $reference]} continue
            set inst [kcf_design_inst $reference]
            if {$inst ne ""} { lappend points [kcf_centre $inst] }
        }
    }
    if {![llength $points]} { error "kcf eco: spare $name joins no design cell" }
    set ax 0
    set ay 0
    foreach point $points {
        incr ax [lindex $point 0]
        incr ay [lindex $point 1]
    }
    set ax [expr {$ax / [llength $points]}]
    set ay [expr {$ay / [llength $points]}]

    set master [lindex [dict get $kit $kind] 0]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {[$inst getName] in $used} continue
        lassign [kcf_centre $inst] x y
        set distance [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
    }
    if {$best eq "" || [lindex $best 1] > $reach} {
        set nearest [expr {$best eq "" ? "none left" : "[[lindex $best 0] getName] at [format %.1f [expr {double([lindex $best 1]) / $dbu}]] um"}]
        error [format "kcf eco: refused, no free %s within %.0f um of (%.1f, %.1f) for %s, nearest %s" \
            $kind [expr {double($reach) / $dbu}] [expr {double($ax) / $dbu}] [expr {double($ay) / $dbu}] $name $nearest]
    }
    lassign $best inst distance
    lappend used [$inst getName]
    lappend ::kcf_eco_spares [list $name [$inst getName]]
    dict set chosen $name $inst
    puts [format "kcf eco: spare %s is %s, %.1f um from its cells" $name [$inst getName] [expr {double($distance) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Pins and nets, all read before any change
# ----------------------------------------------------------------------------

proc kcf_iterm {reference} {
    upvar 1 block block spares spares chosen chosen
    set instance [file dirname $reference]
    set pin      [file tail $reference]
    if {[dict exists $chosen $instance]} {
        set inst [dict get $chosen $instance]
    } else {
        set inst [kcf_design_inst $reference]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "kcf eco: [$inst getName] has no pin $pin" }
    return $iterm
}

proc kcf_net {word iterm} {
    upvar 1 block block spares spares chosen chosen eco eco
    if {[regexp {^net\((.+)\)$} $word -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        return $net
    }
    if {[regexp {^of\((.+)\)$} $word -> reference]} {
        set source [kcf_iterm $reference]
        set net [$source getNet]
        if {$net ne "NULL"} { return $net }
        set net [odb::dbNet_create $block "eco_${eco}_[file dirname $reference]_[file tail $reference]"]
        [$source getInst] setDoNotTouch 0
        $source connect $net
        return $net
    }
    if {[regexp {^leaf\((.+)\)$} $word -> clock]} {
        lassign [kcf_centre [$iterm getInst]] x y
        set best ""
        foreach net [$block getNets] {
            if {![string match "clknet_leaf_*_$clock" [$net getName]]} continue
            foreach other [$net getITerms] {
                lassign [kcf_centre [$other getInst]] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
            }
        }
        if {$best eq ""} { error "kcf eco: clock $clock has no leaf net" }
        return [lindex $best 0]
    }
    error "kcf eco: cannot read net '$word'"
}

set moves {}
foreach words $changes {
    lassign $words action pins target
    if {[regexp {^loads\((.+)\)$} $pins -> reference]} {
        set source [kcf_iterm $reference]
        set iterms {}
        foreach iterm [[$source getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend iterms $iterm }
        }
    } else {
        set iterms [list [kcf_iterm $pins]]
    }
    foreach iterm $iterms {
        set net [expr {$action eq "connect" ? [kcf_net $target $iterm] : "NULL"}]
        lappend moves [list $iterm $net]
    }
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set changed [dict create]
foreach move $moves {
    lassign $move iterm net
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set changed [$old getName] $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        $iterm connect $net
        dict set changed [$net getName] $net
    }
    puts "kcf eco: [$inst getName]/[[$iterm getMTerm] getName]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [expr {$net eq "NULL" ? "open" : [$net getName]}]"
}

if {[llength [$block getInsts]] != $cells_before} {
    error "kcf eco: the change list added or removed cells"
}

set record [open $out/spares.txt w]
foreach entry $::kcf_eco_spares { puts $record [join $entry " "] }
close $record

# Every changed net loses its wires and is routed again.
set record [open $out/nets.txt w]
dict for {name net} $changed {
    puts $record $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $record
puts "kcf eco: [dict size $spares] spares, [llength $moves] pins moved, [dict size $changed] nets to route"

write_def $out/changed.def
