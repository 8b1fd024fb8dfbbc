# Final views of jabbah_irc

source flow/settings.tcl
set_thread_count $threads

source flow/corners.tcl
read_db $results/route/$design.odb
set clock_tree_built 1
source flow/modes.tcl
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
file mkdir $results/final

# layout, netlist and parasitics as routed
write_db $results/final/$design.odb
write_def $results/final/$design.def
write_verilog -remove_cells $fill_cells $results/final/$design.v
file copy -force $results/route/$design.spef $results/final/$design.spef

# constraints of the functional mode with the tree built, and the abstract
write_sdc -mode func $results/final/$design.sdc
write_abstract_lef $results/final/$design.lef
