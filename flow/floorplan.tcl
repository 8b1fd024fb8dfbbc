# Floorplan of jabbah_irc

source flow/settings.tcl
source flow/$design/sram_plan.tcl
set_thread_count $threads

source flow/libraries.tcl
read_verilog $netlist
link_design $design
read_sdc constraints/func.sdc
source flow/rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $results/floorplan

# find the SRAMs by master and path
set sram_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $sram_pattern [$inst getName]]} {
        dict set sram_insts [$inst getName] $inst
    }
}
if {[dict size $sram_insts] != $sram_count} {
    error "expected $sram_count SRAMs at u_laneL.u_KIND.u_macro, found [dict size $sram_insts]: [dict keys $sram_insts]"
}
set dual_master [$db findMaster [dict get $sram_masters dual]]
set single_master [$db findMaster [dict get $sram_masters single]]
set dual [list [expr {[$dual_master getWidth] / $micron}] [expr {[$dual_master getHeight] / $micron}]]
set single [list [expr {[$single_master getWidth] / $micron}] [expr {[$single_master getHeight] / $micron}]]

# sum the cell area with every flop already in its scan twin
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set plain 0
        foreach pattern $scan_plain_patterns { if {[string match $pattern [$inst getName]]} { set plain 1 } }
        if {!$plain} {
            set master [$db findMaster [dict get $scan_twins $name]]
            incr flops
        }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
puts [format "floorplan: %d cells, %d scan flops, %.0f um2 with scan" [llength [$block getInsts]] $flops $cell_area]

# size the die and core of the configuration
source flow/$design/outline.tcl

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source flow/tracks.tcl

# place the SRAMs and keep cells off them and their halos
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $micron}]
set core_y [expr {[$core yMin] / $micron}]
set plan [sram_plan [expr {[$core dx] / $micron}] [expr {[$core dy] / $micron}] $dual $single]
foreach slot $plan {
    lassign $slot name kind orient x y
    set inst [dict get $sram_insts $name]
    set expected [dict get $sram_masters $kind]
    if {[[$inst getMaster] getName] ne $expected} { error "$name is a [[$inst getMaster] getName], not a $expected" }
    place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# report the utilization of the rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $micron / $micron}]
}
set utilization [expr {$cell_area / $row_area}]
puts [format "floorplan: rows %.0f um2, utilization %.1f%%" $row_area [expr {100 * $utilization}]]
if {$utilization > $place_density} {
    error [format "floorplan: utilization %.1f%% is over the placement density of %.0f%%" [expr {100 * $utilization}] [expr {100 * $place_density}]]
}

source flow/$design/pins.tcl
source flow/scan_swap.tcl
source flow/grid.tcl

write_db $results/floorplan/$design.odb
write_def $results/floorplan/$design.def
write_verilog $results/floorplan/$design.v
