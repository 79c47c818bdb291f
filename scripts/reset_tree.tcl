# ============================================================================
# reset_tree.tcl : buffer tree and worst paths of the core reset
# ============================================================================

source [file join [file dirname [info script]] check_read_layout.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------

# The tree starts at the reset register where there is one, else at the pin.
set register [get_cells -quiet core_rst_n*]
if {[llength $register] == 1} {
    set root [get_pins -of_objects $register -filter "direction == output"]
    set root_name [get_full_name $register]
} elseif {[llength $register] == 0} {
    set root [get_ports rst_n]
    set root_name rst_n
} else {
    error "kcf reset: [llength $register] cells match core_rst_n*"
}

# ----------------------------------------------------------------------------
# Buffer tree
# ----------------------------------------------------------------------------

# Buffers and inverters are the tree; any other input that it reaches is an
# endpoint, counted by the kind of its cell.
proc kcf_is_repeater {cell} {
    return [regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]
}

proc kcf_location {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} { return {} }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set level   0
set drivers [list $root]
set repeaters 0
set depth_rows {}
set kinds {}
set x_least Inf
set x_most  -Inf
set y_least Inf
set y_most  -Inf
set wire_um 0.0
while {[llength $drivers]} {
    set next {}
    set loads 0
    set largest_fanout 0
    foreach driver $drivers {
        if {$driver eq $root && $root_name eq "rst_n"} {
            set net [get_nets rst_n]
        } else {
            set net [get_nets -of_objects $driver]
        }
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net ne "NULL"} {
            set box [$db_net getTermBBox]
            set wire_um [expr {$wire_um + double([$box dx] + [$box dy]) / $dbu}]
        }
        set net_loads [get_pins -of_objects $net -filter "direction == input"]
        set largest_fanout [expr {max($largest_fanout, [llength $net_loads])}]
        foreach load $net_loads {
            incr loads
            set cell [get_cells -of_objects $load]
            set location [kcf_location $load]
            if {[llength $location]} {
                lassign $location x y
                set x_least [expr {min($x_least, $x)}]
                set x_most  [expr {max($x_most, $x)}]
                set y_least [expr {min($y_least, $y)}]
                set y_most  [expr {max($y_most, $y)}]
            }
            if {[kcf_is_repeater $cell]} {
                incr repeaters
                lappend next [get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[string match ICG* [get_property $cell ref_name]]} {
                dict incr kinds "clock gate enable"
            } elseif {[get_property $cell is_sequential]} {
                dict incr kinds "register input"
            } else {
                dict incr kinds "logic input"
            }
        }
    }
    lappend depth_rows [list $level [llength $drivers] $loads $largest_fanout]
    set drivers $next
    incr level
}

puts "kcf reset: tree from $root_name, [expr {$level - 1}] levels of buffers and inverters below the root, $repeaters repeaters"
puts [format "kcf reset: %-6s %8s %8s %14s" level drivers loads "largest fanout"]
foreach row $depth_rows {
    puts [format "kcf reset: %-6d %8d %8d %14d" {*}$row]
}
dict for {kind count} $kinds {
    puts [format "kcf reset: %-18s %6d" $kind $count]
}
puts [format "kcf reset: spread x %.1f to %.1f um, y %.1f to %.1f um, net bounding boxes %.0f um in all" \
    [expr {$x_least / $dbu}] [expr {$x_most / $dbu}] [expr {$y_least / $dbu}] [expr {$y_most / $dbu}] $wire_um]

# ----------------------------------------------------------------------------
# Worst setup paths from the root
# ----------------------------------------------------------------------------

# Clock arrival at a clock pin, midway between early and late
proc kcf_arrival {pin} {
    sta::with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\((\w+) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text all clock early late]} {
        error "kcf reset: no clock arrival at [get_full_name $pin]"
    }
    return [format "%.1f ps (%s)" [expr {($early + $late) / 2}] $clock]
}

puts [format "kcf reset: mean clk arrival at the registers %.1f ps" [mean_clock_arrival clk]]

set paths [find_timing_paths -from $root -path_delay max -group_path_count 8 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} { error "kcf reset: no timed path from $root_name" }
foreach path $paths {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -of_objects $endpoint]
    set arrival [kcf_arrival [get_pins -of_objects $cell -filter "name == CLK"]]
    puts [format "kcf reset: slack %6.1f ps to %s, capture clock at %s" \
        [get_property $path slack] [get_full_name $endpoint] $arrival]
}
report_checks -from $root -path_delay max -format full_clock_expanded -digits 1 -fields {fanout cap slew}
