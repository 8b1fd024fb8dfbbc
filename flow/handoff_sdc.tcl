# Constraints of one mode for the hand-off
#
# $(LAYOUT) flow/handoff_sdc.tcl, with HANDOFF_MODE set to func, capture or shift and HANDOFF_SDC to the file

source flow/settings.tcl
set mode $::env(HANDOFF_MODE)

source flow/corners.tcl
read_db $results/final/$design.odb
foreach corner {slow fast} { read_spef -corner $corner $results/final/${design}_$corner.spef }

# Resolve the port budgets to their reference pins on the routed wires at both corners, so that the file reads
# without sign-off's SDC procedures. The ports are left undriven, as in the timing models.
set port_drivers 0
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
