# ============================================================================
# scan_restitch.tcl : scan chains reordered by clock leaf
# ============================================================================

# Chains are stitched by location before the tree exists, so neighbours in
# a chain often hang on different leaf buffers. A scan path from one flop's
# output to the next one's scan input has almost no delay, so every such
# pair whose capture leaf is later than its launch leaf needed hold buffers.
# Each chain keeps its flops and its ends, and is reordered so that flops on
# one clock net follow each other, with the groups in their old order.

set block [ord::get_db_block]

proc kcf_is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc kcf_buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Scan inputs and the scan-out sink reached from a net through buffers and
# inverters alone
proc kcf_scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [list flop $iterm]
        } elseif {[kcf_is_buffer $inst]} {
            set output [kcf_buffer_output $inst]
            if {$output ne "NULL"} {
                foreach load [kcf_scan_loads $output] { lappend loads $load }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend loads [list port $bterm] }
    }
    return $loads
}

# The scan-out port, or the input of its own buffer. A buffer on the way
# that also drives logic stays where it is, so that only the chain moves.
proc kcf_tail_sink {port} {
    set net [$port getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$driver ne "" && !$loads && [kcf_is_buffer $driver]} {
        return [$driver findITerm A]
    }
    return $port
}

proc kcf_chain {chain} {
    set block [ord::get_db_block]
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set flops {}
    set net $head
    while 1 {
        set loads [kcf_scan_loads $net]
        if {[llength $loads] != 1} {
            error "kcf restitch: chain $chain forks or ends at [$net getName]"
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} break
        lappend flops [$object getInst]
        set net [[[$object getInst] findITerm QN] getNet]
    }
    return [list $head $port $flops]
}

# Buffers left without a load are removed, back to the first shared net.
proc kcf_remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads || $driver eq "" || ![kcf_is_buffer $driver]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# ----------------------------------------------------------------------------
# Reorder each chain
# ----------------------------------------------------------------------------

set links_before 0
set links_after 0
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    lassign [kcf_chain $chain] head port flops

    # Groups by clock net, placed at the mean position of their members
    set position 0
    set members [dict create]
    set previous ""
    foreach flop $flops {
        set clock [[[$flop findITerm CLK] getNet] getName]
        if {$clock ne $previous} { incr links_before }
        set previous $clock
        dict lappend members $clock [list $position $flop]
        incr position
    }
    set keyed {}
    dict for {clock list} $members {
        set sum 0
        foreach entry $list { incr sum [lindex $entry 0] }
        lappend keyed [list [expr {double($sum) / [llength $list]}] $clock]
    }
    set order {}
    foreach entry [lsort -real -index 0 $keyed] {
        foreach member [dict get $members [lindex $entry 1]] { lappend order [lindex $member 1] }
    }
    incr links_after [llength $keyed]

    # The first scan input's net keeps the port's buffer
    set first [[[lindex $flops 0] findITerm SI] getNet]
    set tail_sink [kcf_tail_sink $port]
    set tail_net [$tail_sink getNet]
    set old_nets {}
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        lappend old_nets [[$scan_input getNet] getName]
        $scan_input disconnect
    }
    $tail_sink disconnect

    set net $first
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $tail_sink connect $net

    # Buffers that served only the old order
    foreach name [concat $old_nets [list [$tail_net getName]]] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { kcf_remove_dangling $net }
    }

    if {[llength [lindex [kcf_chain $chain] 2]] != [llength $flops]} {
        error "kcf restitch: chain $chain changed length"
    }
    incr chain
}

puts "kcf restitch: $chain chains, clock changes along the chains $links_before before, $links_after after"
