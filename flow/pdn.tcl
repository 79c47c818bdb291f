# ============================================================================
# pdn.tcl : power grid, rails to M9 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 and M9 carry the straps and the block's supply pins. The M2 rails run
# east to west like M8, so M5 straps join them, as in the kit's own grid.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins

# Fed at the ends of the M9 pins alone, most of the drop near the SRAMs was
# on the M5 straps and their stacks to M8, so each rail has an M5 strap
# every 2.7 um.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3

# M8 and M9 are at most 2 um wide in the deck. Each M9 strap keeps its
# release 1.0 centre at that width, and a second pair of 0.75 um fills the
# gap to the next pair. The grid tool drops a strap of a second pattern that
# comes within 1.5 um of the first, so the gaps on each side of the second
# pair are 1.55 um.
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.2   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 0.75  -spacing 1.0   -pitch 10.8 -offset 8.125 -nets {VDD VSS}

# The M8 pitch is 168 M6 tracks, and every M5 to M8 stack ends 30 nm from
# an M6 track at both ends. The nearest via that the LEF allows beyond a
# stack end is then 71 nm from it, more than the clock rule's 64 nm, so the
# router keeps the rule there. At 10.8 um the stack ends took four places
# on the track grid, and at two of them that via came 47 or 63 nm away,
# where the router kept only the LEF's spacing.
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.2   -pitch 10.752 -offset 2.008

# The cut pitch keeps the V6 and V8 arrays within the deck's spacing. The
# M5 to M8 stacks are held to six cut rows, because their M6 pads would
# otherwise be as tall as the M8 strap, and M6 may be at most 0.64 um wide
# across its direction.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across each macro. The core grid's M5
# straps pass over the macros and take them up.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}

add_pdn_connect -grid sram -layers {M4 M5}
