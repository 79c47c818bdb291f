# ============================================================================
# spares.tcl : spare cell groups on a grid and along narrow strips
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set row_h  [$site getHeight]
set site_w [$site getWidth]
set core_x [$core xMin]
set core_y [$core yMin]

set pitch [expr {int($::env(KCF_SPARE_PITCH) * $dbu)}]
set half  [expr {$pitch / 2}]

# ----------------------------------------------------------------------------
# Group kit
# ----------------------------------------------------------------------------

# Cells whose inputs take the high tie form the lower row of a group, the
# rest the upper one.
set kit {}
set channel [open $::env(KCF_ROOT)/flow/kcf_spares.csv]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string match "#*" $line] || [string match "kind,*" $line]} continue
    lassign [split $line ,] kind cell count tie
    lappend kit [list $kind $cell $count $tie]
}
close $channel

set row_width {0 0}
set group_cells 0
foreach entry $kit {
    lassign $entry kind cell count tie
    incr group_cells $count
    set row [expr {$kind eq "tiehi" || $tie eq "hi" ? 0 : 1}]
    lset row_width $row [expr {[lindex $row_width $row] + $count * [[$db findMaster $cell] getWidth]}]
}
set group_w [expr {max([lindex $row_width 0], [lindex $row_width 1]) + 4 * $site_w}]

# ----------------------------------------------------------------------------
# Free row pieces
# ----------------------------------------------------------------------------

set pieces [dict create]
set rows 0
foreach row [$block getRows] {
    set box   [$row getBBox]
    set index [expr {([$box yMin] - $core_y) / $row_h}]
    dict lappend pieces $index [list [$box xMin] [$box xMax]]
    set rows [expr {max($rows, $index + 1)}]
}

proc kcf_row_covers {index xlo xhi} {
    upvar 1 pieces pieces
    if {![dict exists $pieces $index]} { return 0 }
    foreach piece [dict get $pieces $index] {
        if {[lindex $piece 0] <= $xlo && $xhi <= [lindex $piece 1]} { return 1 }
    }
    return 0
}

# A group takes two rows from the one that holds y.
proc kcf_group_fits {x y} {
    upvar 1 pieces pieces core_y core_y row_h row_h group_w group_w
    set index [expr {($y - $core_y) / $row_h}]
    set xlo   [expr {$x - $group_w / 2}]
    set xhi   [expr {$x + $group_w / 2}]
    expr {[kcf_row_covers $index $xlo $xhi] && [kcf_row_covers [expr {$index + 1}] $xlo $xhi]}
}

# ----------------------------------------------------------------------------
# Columns along narrow strips
# ----------------------------------------------------------------------------

# Row pieces narrower than the pitch, stacked over several rows, form the
# upright strips: the channel in the bank wall, the east band and the gap
# between the corner-turn and accumulator memories.
set upright [dict create]
for {set index 0} {$index < $rows} {incr index} {
    if {![dict exists $pieces $index]} continue
    foreach piece [dict get $pieces $index] {
        lassign $piece xlo xhi
        if {$xhi - $xlo < $pitch} { dict lappend upright "$xlo $xhi" $index }
    }
}

set groups {}
dict for {span indexes} $upright {
    lassign $span xlo xhi
    set x [expr {($xlo + $xhi) / 2}]
    set first [lindex $indexes 0]
    set last  $first
    foreach index [concat [lrange $indexes 1 end] -1] {
        if {$index == $last + 1} {
            set last $index
            continue
        }
        set ylo [expr {$core_y + $first * $row_h}]
        set yhi [expr {$core_y + ($last + 1) * $row_h}]
        set count [expr {max(1, ($yhi - $ylo + $half) / $pitch)}]
        set step  [expr {($yhi - $ylo) / $count}]
        for {set k 0} {$k < $count} {incr k} {
            lappend groups [list $x [expr {$ylo + $step / 2 + $k * $step}] column $xlo $xhi]
        }
        set first $index
        set last  $index
    }
}

# Runs of rows lower than the pitch at one x form the flat strips: the strip
# above the bank wall and the gaps between stacked memories.
set flat [dict create]
for {set x [expr {$core_x + $group_w / 2}]} {$x < [$core xMax] - $group_w / 2} {incr x $dbu} {
    set first -1
    for {set index 0} {$index <= $rows} {incr index} {
        set inside [expr {$index < $rows && [kcf_row_covers $index [expr {$x - $group_w / 2}] [expr {$x + $group_w / 2}]]}]
        if {$inside && $first < 0} { set first $index }
        if {!$inside && $first >= 0} {
            if {($index - $first) * $row_h < $pitch} { dict lappend flat "$first $index" $x }
            set first -1
        }
    }
}
dict for {span xs} $flat {
    lassign $span first last
    set y [expr {$core_y + ($first + $last) * $row_h / 2}]
    set ylo [expr {$core_y + $first * $row_h}]
    set yhi [expr {$core_y + $last * $row_h}]
    set xlo [lindex $xs 0]
    set previous $xlo
    foreach x [concat [lrange $xs 1 end] -1] {
        if {$x == $previous + $dbu} {
            set previous $x
            continue
        }
        set count [expr {max(1, ($previous - $xlo + $half) / $pitch)}]
        set step  [expr {($previous - $xlo) / $count}]
        for {set k 0} {$k < $count} {incr k} {
            lappend groups [list [expr {$xlo + $step / 2 + $k * $step}] $y row $ylo $yhi]
        }
        set xlo $x
        set previous $x
    }
}
set strip_groups [llength $groups]

# ----------------------------------------------------------------------------
# Regular grid
# ----------------------------------------------------------------------------

# A grid point inside a memory or its halo moves to the nearest place that
# holds a group, within half a pitch. One that lies near a strip group is
# dropped.
proc kcf_nearest_group {x y} {
    upvar 1 groups groups
    set best 1e12
    foreach group $groups {
        set best [expr {min($best, abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y))}]
    }
    return $best
}

for {set gx [expr {$core_x + $half}]} {$gx < [$core xMax]} {incr gx $pitch} {
    for {set gy [expr {$core_y + $half}]} {$gy < [$core yMax]} {incr gy $pitch} {
        set found {}
        for {set ring 0} {$ring <= $half && $found eq ""} {incr ring $dbu} {
            for {set dx [expr {-$ring}]} {$dx <= $ring && $found eq ""} {incr dx $dbu} {
                set dy [expr {$ring - abs($dx)}]
                foreach y [list [expr {$gy + $dy}] [expr {$gy - $dy}]] {
                    if {$found eq "" && [kcf_group_fits [expr {$gx + $dx}] $y]} {
                        set found [list [expr {$gx + $dx}] $y]
                    }
                }
            }
        }
        if {$found eq ""} continue
        if {[kcf_nearest_group {*}$found] < $half} continue
        lappend groups [list {*}$found grid]
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set groups [lsort -integer -index 1 [lsort -integer -index 0 $groups]]
set number 0
set ::kcf_spare_groups {}
set record [open $::env(REPORTS_DIR)/kcf_spare_groups.txt w]
foreach group $groups {
    lassign $group x y kind low high
    set prefix [format "spare_%03d" $number]
    incr number
    set span [expr {$kind eq "grid" ? "" : [format " %.3f %.3f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]}]
    puts $record [format "%s %.3f %.3f %s%s" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kind $span]

    set index [expr {($y - $core_y) / $row_h}]
    set base_y [expr {$core_y + $index * $row_h}]
    set left [expr {$core_x + (($x - $group_w / 2 - $core_x) / $site_w + 2) * $site_w}]
    set next [list $left $left]

    set ties [dict create]
    foreach value {hi lo} {
        set net [odb::dbNet_create $block ${prefix}_$value]
        $net setSigType SIGNAL
        dict set ties $value $net
    }

    foreach entry $kit {
        lassign $entry kind cell count tie
        set row [expr {$kind eq "tiehi" || $tie eq "hi" ? 0 : 1}]
        set master [$db findMaster $cell]
        for {set k 0} {$k < $count} {incr k} {
            set name [expr {$count > 1 ? "${prefix}_$kind$k" : "${prefix}_$kind"}]
            set inst [odb::dbInst_create $block $master $name]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                if {$kind eq "tiehi" || $kind eq "tielo"} {
                    $iterm connect [dict get $ties [string range $kind 3 end]]
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect [dict get $ties $tie]
                }
            }
            $inst setLocation [lindex $next $row] [expr {$base_y + $row * $row_h}]
            $inst setPlacementStatus PLACED
            # The tree builder stops on a flop that may not be touched.
            if {$kind ne "dff"} { $inst setDoNotTouch 1 }
            lset next $row [expr {[lindex $next $row] + [$master getWidth]}]
        }
    }
    dict for {value net} $ties { $net setDoNotTouch 1 }
    lappend ::kcf_spare_groups [list $prefix $x $y $left $base_y]
}
close $record
global_connect

puts [format "kcf spares: %d groups (%d on strips), %d cells, pitch %.1f um" \
    [llength $groups] $strip_groups [expr {[llength $groups] * $group_cells}] [expr {double($pitch) / $dbu}]]

# ----------------------------------------------------------------------------
# Revision tie cells
# ----------------------------------------------------------------------------

# Each revision bit's tie cell stands left of the spare tie of the other
# value in one of the groups nearest to it, so that a respin moves one via
# or wire.
set revision {}
foreach inst [$block getInsts] {
    if {[string match *u_revision*u_tie [$inst getName]]} { lappend revision [$inst getName] }
}
set taken {}
foreach name [lsort -dictionary $revision] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] ix iy
    set best ""
    foreach group $::kcf_spare_groups {
        lassign $group prefix gx gy
        if {$prefix in $taken} continue
        set distance [expr {abs($gx - $ix) + abs($gy - $iy)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $group $distance] }
    }
    lassign [lindex $best 0] prefix gx gy left base_y
    lappend taken $prefix
    set row [expr {[string match TIELO* [[$inst getMaster] getName]] ? 0 : 1}]
    $inst setLocation [expr {$left - [[$inst getMaster] getWidth]}] [expr {$base_y + $row * $row_h}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    puts "kcf spares: [$inst getName] beside ${prefix}_[expr {$row ? "tielo" : "tiehi"}]"
}
if {[llength $taken] != 8} {
    error "kcf spares: [llength $taken] revision tie cells found, not 8"
}

source [file join [file dirname [info script]] check_flow.tcl]
