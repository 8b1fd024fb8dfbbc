# Timing model at one corner
#
# $(LAYOUT) flow/timing_model.tcl, with MODEL_CORNER set to slow or fast and MODEL_MODE to func (the default) or shift

source flow/settings.tcl
set corner $::env(MODEL_CORNER)
set mode [expr {[info exists ::env(MODEL_MODE)] ? $::env(MODEL_MODE) : "func"}]
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] stdcell sram_corner

# Load this corner alone, because with several loaded the fast view takes the slow clock-to-output.
source flow/views.tcl
read_liberty $platform/lib/$stdcell.lib
foreach macro $srams { read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib }
read_db $results/final/$design.odb

# Read this corner's parasitics ahead of the constraints, so that the mean clock arrival that the port budgets count
# from is taken on the routed wires.
read_spef $results/final/${design}_$corner.spef

# Leave the port drivers out, because the parent's own cells drive the ports.
set port_drivers 0
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The functional model keeps the file name of the first release, the others name their mode.
set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name ${design}_${mode}_$corner $results/final/$name.lib
