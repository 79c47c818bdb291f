# ============================================================================
# eco_wiring.tcl : opens of the spliced layout, by the layout tool
# ============================================================================

set faults [check_wiring -verbose]
puts "kcf eco: $faults wiring faults"
if {$faults > 0} {
    error "kcf eco: the spliced layout has wiring faults"
}
