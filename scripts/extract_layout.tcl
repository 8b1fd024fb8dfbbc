# Routed extraction of a saved layout

source flow/settings.tcl
set_thread_count 4

set layout [expr {[info exists ::env(RC_LAYOUT)] ? $::env(RC_LAYOUT) : "$results/final/$design.odb"}]
set spef $::env(RC_SPEF)

# Load the layout as the routed stage holds it, and extract with the flow's RC file.
source flow/corners.tcl
read_db $layout
set clock_tree_built 1
source flow/modes.tcl
source flow/rc.tcl
set_propagated_clock [all_clocks]

# Extract as the routed repair does (RC_RULES=repair), or as the routed stage does.
if {[info exists ::env(RC_RULES)] && $::env(RC_RULES) eq "repair"} {
    extract_parasitics -ext_model_file $repair_rules
    write_spef $spef
    puts "extract_layout: $layout to $spef on the routed repair's rules"
} else {
    extract_routed $spef
    puts "extract_layout: $layout to $spef and its corner copies"
}
report_worst_slack -max
report_worst_slack -min
