# Final views of jabbah_irc

source flow/settings.tcl
set_thread_count $threads

source flow/corners.tcl
read_db $results/eco/$design.odb
set clock_tree_built 1
source flow/modes.tcl
source flow/rc.tcl
set_propagated_clock [all_clocks]
file mkdir $results/final

# layout, netlist and parasitics as the ECO left them
write_db $results/final/$design.odb
write_def $results/final/$design.def
write_verilog -remove_cells $fill_cells $results/final/$design.v
file copy -force $results/eco/$design.spef $results/final/$design.spef

# Close every layer that the block uses (Metal1 to TopMetal1) over the whole die. Grown shapes alone left half of
# Metal5 open, where the parent's router could pass over the block unseen by its extraction. TopMetal2 stays free.
write_abstract_lef -bloat_occupied_layers $results/final/$design.lef
