# ============================================================================
# trim_refusal.tcl : removal stage given a removal that breaks shift hold
# ============================================================================

# The routed design of the flow is read, and the removal stage is run on it
# with one hold buffer forced out and the shift constraints made stricter at
# that buffer's register alone, so that its removal keeps functional hold
# but breaks shift hold. The stage must refuse. Its files go to a folder of
# their own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set out $::env(KCF_REFUSAL_DIR)
file mkdir $out
set ::env(RESULTS_DIR) $out
set ::env(REPORTS_DIR) $out

# ----------------------------------------------------------------------------
# Functional hold on extracted wires
# ----------------------------------------------------------------------------

set ::env(KCF_EXTRACT_DEF)   $out/refusal.def
set ::env(KCF_EXTRACT_SPEF)  $out/refusal.spef
set ::env(KCF_EXTRACT_LEFS)  [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(KCF_EXTRACT_LIBS)  $::env(ADDITIONAL_LIBS)
set ::env(KCF_EXTRACT_RULES) $::env(RCX_RULES)
set ::env(KCF_PLATFORM_DIR)  $::env(PLATFORM_DIR)
write_def $out/refusal.def
exec {*}$::env(KCF_EXTRACT_RUN) $::env(KCF_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
read_spef $out/refusal.spef
source $::env(KCF_ROOT)/flow/constraints.tcl

# ----------------------------------------------------------------------------
# Buffer to force out
# ----------------------------------------------------------------------------

# A hold buffer that drives one register input on a path within one clock,
# whose hold slack less the buffer's delay stays at least 6 ps, so that
# functional hold keeps the 5 ps margin without it. Between the clocks the
# functional mode has the larger uncertainty, so those paths are left out.
set chosen ""
foreach buffer [get_cells hold*] {
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set input  [get_pins -of_objects $buffer -filter "direction == input"]
    set loads  [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set cell [get_cells -of_objects $load]
    if {![get_property $cell is_sequential] || [get_property $cell is_memory]} continue
    set path [lindex [find_timing_paths -to $load -path_delay min -scenes fast] 0]
    if {$path eq "" || [get_property $path startpoint_clock] eq ""} continue
    if {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} continue
    set slack [get_property $load slack_min]
    set loss  [expr {[get_property $load arrival_min_rise] - [get_property $input arrival_min_rise]}]
    if {$loss > 2.0 && $slack - $loss >= 6.0 && $slack - $loss < 30.0} {
        set chosen [list [get_name $buffer] [get_full_name $load] $slack $loss]
        break
    }
}
if {$chosen eq ""} { error "kcf refusal: no hold buffer fits the case" }
lassign $chosen buffer load slack loss

# The shift hold uncertainty at that register grows so that its hold keeps
# the margin with the buffer and breaks it without.
set extra [expr {$slack - 5.0 - $loss / 2.0}]
set clock_pin [get_full_name [get_pins -of_objects [get_cells -of_objects [get_pins $load]] -filter "is_clock"]]
set handle [open $out/kcf_shift_refusal.sdc w]
puts $handle "source $::env(KCF_ROOT)/constraints/kcf_shift.sdc"
puts $handle "set_clock_uncertainty -hold [format %.2f [expr {8.0 + $extra}]] \[get_pins {$clock_pin}\]"
close $handle
puts [format "kcf refusal: forcing %s before %s, hold %.2f ps, loss %.2f ps, shift hold uncertainty +%.2f ps at %s" \
    $buffer $load $slack $loss $extra $clock_pin]

set ::env(KCF_SHIFT_SDC) $out/kcf_shift_refusal.sdc
set ::env(KCF_HOLD_TRIM_FORCE) $buffer
source $::env(KCF_ROOT)/flow/hold_trim.tcl
puts "kcf refusal: the stage did not refuse"
