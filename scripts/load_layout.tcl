# SETTINGS
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
    return $::env($name)
}

set layout [need DEF]
set constraints [need SDC]
set corner [need CORNER]
set platform [need FLOW_HOME]/platforms/ihp-sg13g2
set kit [need PDK_ROOT]/ihp-sg13g2/libs.ref

# VIEWS
set srams {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
switch $corner {
    slow {
        set cells sg13g2_stdcell_slow_1p08V_125C
        set pads sg13g2_io_slow_1p08V_3p0V_125C
        set memories slow_1p08V_125C
    }
    typ {
        set cells sg13g2_stdcell_typ_1p20V_25C
        set pads sg13g2_io_typ_1p2V_3p3V_25C
        set memories typ_1p20V_25C
    }
    fast {
        set cells sg13g2_stdcell_fast_1p32V_m40C
        set pads sg13g2_io_fast_1p32V_3p6V_m40C
        set memories fast_1p32V_m55C
    }
    default {
        puts "ERROR: unknown corner $corner"
        exit 2
    }
}

foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                 $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef] {
    read_lef $lef
}
foreach sram $srams { read_lef $kit/sg13g2_sram/lef/$sram.lef }
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_$memories.lib }

# LAYOUT AND CONSTRAINTS
read_def $layout
set ::clock_tree_built 1
# The constraints take each link's pad and duty figures for this corner.
set ::env(LINK_CORNER) $corner
read_sdc $constraints
set_propagated_clock [all_clocks]

# The platform's layer resistances and capacitances serve the estimate.
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

