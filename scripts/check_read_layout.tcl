# ============================================================================
# check_read_layout.tcl : layout, one corner and its parasitics
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(KCF_CORNER)
set macros   {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64}

if {$corner ni {SS FF}} {
    error "kcf check: corner $corner is neither SS nor FF"
}
foreach name {KCF_DEF KCF_SDC} {
    if {![file readable $::env($name)]} { error "kcf check: $name $::env($name) is not readable" }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

foreach vt {LVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
        if {[string match *FAKE* $library]} continue
        read_liberty $library
    }
}

# The SRAMs have typical views only, and the constraints derate them.
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(KCF_DEF)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

switch -- $::env(KCF_CLOCKS) {
    propagated { set ::clock_tree_built 1 }
    ideal      { set ::clock_tree_built 0 }
    default    { error "kcf check: clocks $::env(KCF_CLOCKS) are neither propagated nor ideal" }
}
read_sdc $::env(KCF_SDC)

set parasitics $::env(KCF_PARASITICS)
if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} elseif {[file readable $parasitics]} {
    read_spef $parasitics
} else {
    error "kcf check: parasitics $parasitics are not readable"
}
