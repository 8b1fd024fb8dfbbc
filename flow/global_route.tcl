# Global route of jabbah_irc

source flow/settings.tcl
set_thread_count $threads

source flow/corners.tcl
read_db $results/cts/$design.odb
set clock_tree_built 1
source flow/modes.tcl
source flow/rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [string map {: -} $clock_trunk_layers]
set_dont_use $dont_use
file mkdir $results/groute

# Keep room on the lower layers, which the pins and the grid's vias crowd, and stop on overflow.
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

# Remove the congestion reports of the last run, because a route without overflow writes none.
file delete $results/groute/congestion.rpt $results/groute/congestion_repaired.rpt
global_route -congestion_iterations $congestion_iterations -congestion_report_file $results/groute/congestion.rpt -verbose

# time on the routes as planned
estimate_parasitics -global_routing
set report_dir $results/groute/unrepaired
file mkdir $report_dir
source flow/report_timing.tcl

# Repair what the routes cost, and route the changed nets again. Long wires are cut too, because sign-off read a slew
# of 2.57 ns at the end of a 1.7 mm reset branch that the layout's own timer took for 0.22 ns.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_iterations $congestion_iterations -congestion_report_file $results/groute/congestion_repaired.rpt

# mend antennas with diodes where the routes break the ratio
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $results/groute/antenna.rpt
check_placement -verbose

estimate_parasitics -global_routing
set report_dir $results/groute
source flow/report_timing.tcl

global_connect
write_db $results/groute/$design.odb
write_def $results/groute/$design.def
