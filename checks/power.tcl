# Standard-cell power at the typical corner

source flow/settings.tcl
set_thread_count 4
source flow/views.tcl

# typical libraries
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib }

# layout and constraints
read_def $::env(CHECK_DEF)
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# Use the extracted wires where the stage has them, and placement estimates before routing.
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
report_power -digits 4
