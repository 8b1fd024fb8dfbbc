# Standard-cell power at the typical and slow corners

source flow/settings.tcl
set_thread_count 4
source flow/views.tcl

# libraries of both corners
set power_corners {
    typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
}
define_corners {*}[dict keys $power_corners]
dict for {corner views} $power_corners {
    lassign $views stdcell sram_corner
    set libraries [list $platform/lib/$stdcell.lib]
    foreach sram $srams { lappend libraries $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib }
    read_liberty -corner $corner $libraries
}

# layout and constraints
read_def $::env(CHECK_DEF)
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# Use the extracted wires where the stage has them, and placement estimates before routing. The one SPEF of the
# layout serves both corners, because the extraction has a single RC corner.
if {$::env(CHECK_SPEF) ne ""} {
    puts "power: wires from $::env(CHECK_SPEF)"
    read_spef $::env(CHECK_SPEF)
    set_propagated_clock [all_clocks]
} else {
    puts "power: wires estimated from placement"
    estimate_parasitics -placement
}

# Read the window of the trace where the layout program has a hook for it. Without one the trace is read whole,
# which holds the window alone but also the unknown values that $dumpoff writes at its end.
puts "power: activity from $::env(CHECK_VCD), $::env(CHECK_FROM_PS) to $::env(CHECK_TO_PS) ps"
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/read_activity.tcl]} {
    source $::env(FLOW_HOOKS)/read_activity.tcl
} else {
    read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)
}

# report each corner from the same activity
foreach corner [dict keys $power_corners] {
    puts "power: corner $corner"
    report_power -corner $corner -digits 4
}
