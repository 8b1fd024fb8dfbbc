# Placement of jabbah_irc

source flow/settings.tcl
set_thread_count $threads

source flow/libraries.tcl
read_db $results/floorplan/$design.odb
read_sdc constraints/func.sdc
source flow/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use
file mkdir $results/place

# buffer the signal ports and fix the buffers at their pins
source flow/port_buffers.tcl

# spread the cells once, for the chain order
global_placement -density $place_density -random_seed $place_seed
source flow/scan_stitch.tcl

# Add the spare groups once the chains are stitched, so that no spare flop joins a chain.
source flow/spares.tcl

# place again for timing with the chains in
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# Move each lockup latch and its tie onto the flop that launches into it, for detailed placement to legalize. The
# placer draws the latch toward the far end of the link, whose half period of slack needs no short wire, while the
# near end shares its clock leaf with the latch only when the two sit together.
set block [ord::get_db_block]
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]] || [$latch findITerm GATE_N] eq "NULL"} continue
    foreach iterm [[[$latch findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    lassign [$source getLocation] x y
    foreach cell [list $latch [$block findInst [string map {scan_lockup_ scan_lockup_tie_} [$latch getName]]]] {
        $cell setLocation $x $y
    }
    puts "scan: [$latch getName] moved onto [$source getName]"
}

# Repair the nets of case-analysed ports too, so that scan_en gets its own buffer tree.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# report the timing as placed, for the RTL
estimate_parasitics -placement
set report_dir $results/place/unrepaired
file mkdir $report_dir
source flow/report_timing.tcl

# repair setup on the placed wires, ahead of the clock tree
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report_dir $results/place
source flow/report_timing.tcl

# join the supplies of the cells added since the floorplan
global_connect

# Estimate the static drop at the slow supply. Activity is the timer's default, which overstates deep arithmetic,
# so take this as a check of the grid rather than of the power.
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} { analyze_power_grid -net $net -voltage_file $results/place/$net.voltage.csv }

write_db $results/place/$design.odb
write_def $results/place/$design.def
write_verilog $results/place/$design.v
