# Setup ECO with the metal fill

source flow/settings.tcl
# Four threads: the change is a few hundred nets, and the count stays fixed so that the stage repeats exactly.
set_thread_count 4

source flow/corners.tcl
read_db $results/route/$design.odb
set clock_tree_built 1
source flow/modes.tcl
source flow/rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [string map {: -} $clock_trunk_layers]
set_dont_use $dont_use
set eco_dir $results/eco
file mkdir $eco_dir

# Time on sign-off's extraction with the fill as grounded metal, scaled to each corner, so that the repair sees the
# load that the fill adds. Every scene reads its corner's file, because read_spef -corner names one scene, and the
# scan modes' scenes left without parasitics showed hold misses of 0.86 ns. Nets that the repair makes get estimates
# from their global routes.
foreach scene [get_scenes] {
    set name [get_name $scene]
    set corner [expr {[string match *fast $name] ? "fast" : "slow"}]
    read_spef -corner $name $::env(ECO_SPEF_DIR)/grounded_$corner.spef
}
set report_dir $eco_dir/before
file mkdir $report_dir
source flow/report_timing.tcl

# note every cell and the pins of every net
set block [ord::get_db_block]
set masters_before {}
set places_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set places_before [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }

# Take out the fill cells alone. remove_fillers would take the decap too, because both are CORE SPACER in the LEF.
set fill_count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
puts "eco: $fill_count fill cells removed"

# Repair setup on the fill's load, then hold. The ECO times on sign-off's own extraction, so its margins cover only
# the wires it adds, which carry global-route estimates until they are routed: 0.05 ns of setup as for the routed
# repair, and 0.02 ns of hold on top of the 0.05 ns hold uncertainty of the constraints. On release 1.1, 0.02 ns
# took 396 hold buffers where 0.05 ns took 1,000 (run record "Setup ECO with the metal fill", Hold margin), and the
# present fill, grounded, moved the fast-corner hold of release 1.1's routed layout by under 1 ps (run record
# "Metal fill of release 1.2").
set eco_setup_margin 0.05
set eco_hold_margin 0.02
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize the new and resized cells alone. Every other cell is locked, so that its wires stay valid.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# count the cells added, resized, moved and removed
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[dict get $places_before $name] ne [$inst getLocation]} {
        incr moved
        dict set changed $name 1
    }
}
set removed [expr {[dict size $masters_before] - $fill_count - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"

# Drop the wires of every net whose pins changed or whose cells changed or moved, and route them again.
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
        continue
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            dict set touched $name $net
            break
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_iterations $congestion_iterations \
    -congestion_report_file $eco_dir/congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/drc.rpt -droute_time_limit $route_time_limit -verbose 1

# cure antennas on the rerouted nets as the routed stage does
if {[repair_antennas $antenna_diode -ratio_margin $antenna_margin]} {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
        -output_drc $eco_dir/drc.rpt -droute_time_limit $route_time_limit -verbose 1
}

# fill the rows again and join the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $eco_dir/antenna.rpt
detailed_route -check_only -output_drc $eco_dir/drc.rpt
puts "eco: [check_wiring] wiring faults"

write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
write_verilog -remove_cells $fill_cells $eco_dir/$design.v

# time on the ECO's own extraction, without fill
extract_routed $eco_dir/$design.spef
set report_dir $eco_dir
source flow/report_timing.tcl
