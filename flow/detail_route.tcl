# Detailed route of jabbah_irc

source flow/settings.tcl
set_thread_count $threads

source flow/corners.tcl
read_db $results/groute/$design.odb
set clock_tree_built 1
source flow/modes.tcl
source flow/rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [string map {: -} $clock_trunk_layers]
file mkdir $results/route

# Place the decap and fill the rest of the rows before routing, so that the router sees both. Decap placed after
# routing breaks M1.b against the wires.
source flow/decap.tcl
filler_placement $fill_cells
global_connect

# Route on Metal1 to Metal5, and stop after the time limit rather than let a route that does not close run on.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
    -output_drc $results/route/drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Cure antennas below the rule by a margin and route the diodes in, because sign-off's check read a ratio of 203 on an
# SRAM address net where the router's own read under the limit of 200.
if {[repair_antennas $antenna_diode -ratio_margin $antenna_margin]} {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
        -output_drc $results/route/drc.rpt -droute_time_limit $route_time_limit -verbose 1
}

# Repair on the extracted wires with the layout program's own step, where tools/ has one.
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/repair_routed.tcl]} {
    source $::env(FLOW_HOOKS)/repair_routed.tcl
}
global_connect
check_antennas -report_file $results/route/antenna.rpt
puts "route: [check_wiring] wiring faults"

# Write the layout before extraction, which drops the router's patches.
write_db $results/route/$design.odb
write_def $results/route/$design.def

# time on the extracted wires
extract_routed $results/route/$design.spef
set report_dir $results/route
source flow/report_timing.tcl
write_verilog -remove_cells $fill_cells $results/route/$design.v
