# Clock tree of jabbah_irc

source flow/settings.tcl
set_thread_count $threads

source flow/corners.tcl
read_db $results/place/$design.odb
read_sdc constraints/func.sdc
source flow/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [string map {: -} $clock_trunk_layers]
set_dont_use $dont_use
file mkdir $results/cts

# split the widest clock gates, then the trunk and H-tree of clk
source flow/clock_gate_split.tcl
source flow/clock_trunk.tcl

# Hold every clock net to the library's fanout limit, because the tree builder otherwise gives a tap more children.
set_max_fanout $clock_max_fanout [current_design]

# trees behind the clock gates, deepest first, then below the taps
dict for {depth nets} $gated_levels {
    clock_tree_synthesis -clk_nets $nets -buf_list $clock_leaf_buffers -no_inverters \
        -sink_clustering_size $clock_max_fanout -max_skew $clock_max_skew
}
set tap_roots [lsearch -all -inline -not -exact $clock_roots [$hclk_net getName]]
clock_tree_synthesis -clk_nets $tap_roots -buf_list $clock_leaf_buffers -no_inverters \
    -sink_clustering_size $clock_tap_leaf_size -max_skew $clock_max_skew

# hclk in its own call
source flow/hclk_tree.tcl
report_cts -out_file $results/cts/cts.rpt

# SRAM clock pins onto the leaves of their flops, then the leaf and branch buffers sized down
source flow/sram_leaves.tcl
source flow/clock_leaves.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_branches.tcl
source flow/clock_gated_branches.tcl
source flow/clock_leaf_trim.tcl
detailed_placement

# Read the constraints again with the tree built, so that the port budgets count from the mean clock arrival.
set clock_tree_built 1
source flow/modes.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
set report_dir $results/cts/unrepaired
file mkdir $report_dir
source flow/report_timing.tcl

# repair setup, then hold, in every mode at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report_dir $results/cts
source flow/report_timing.tcl

# join the supplies of the new cells
global_connect

write_db $results/cts/$design.odb
write_def $results/cts/$design.def
write_verilog $results/cts/$design.v
