# Floorplan of jabbah_irc

source flow/settings.tcl
source flow/sram_plan.tcl
set_thread_count $threads

source flow/libraries.tcl
read_verilog $netlist
link_design $design
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $results/floorplan

# find the SRAMs by master and path
set sram_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_lane[01]\.u_(sym_lo|sym_hi|cov_lo|cov_hi|chan)\.u_macro$} [$inst getName]]} {
        dict set sram_insts [$inst getName] $inst
    }
}
if {[dict size $sram_insts] != 10} {
    error "expected 10 SRAMs at u_laneL.u_KIND.u_macro, found [dict size $sram_insts]: [dict keys $sram_insts]"
}
set dual_master [$db findMaster RM_IHPSG13_2P_1024x32_c2_bm_bist]
set single_master [$db findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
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

# size the die for the target utilization of the rows left beside the SRAMs
proc free_area {die_width} {
    global die_aspect core_margin_x core_margin_y dual single
    set width [expr {$die_width - 2 * $core_margin_x}]
    set height [expr {$die_width / $die_aspect - 2 * $core_margin_y}]
    set plan [sram_plan $width $height $dual $single]
    expr {$width * $height - [covered_area [keepout_boxes $plan $width $height]]}
}
# Start no smaller than the SRAMs allow with some logic between them, for small trial netlists.
lassign $dual dual_w dual_h
set low [expr {max(3 * $dual_w + $pair_gap + 2 * $macro_halo + $logic_gap_min + 2 * $core_margin_x,
                   $die_aspect * (4 * $dual_h + 2 * $covariance_channel + $logic_gap_min + 2 * $core_margin_y))}]
if {$cell_area / [free_area $low] < $target_utilization} {
    puts "floorplan: the SRAMs set the die, utilization stays under target"
}
set high [expr {max($low, 6000.0)}]
while {$high - $low > 0.5} {
    set middle [expr {($low + $high) / 2}]
    if {$cell_area / [free_area $middle] > $target_utilization} { set low $middle } else { set high $middle }
}
set core_width [expr {ceil(($high - 2 * $core_margin_x) / 0.48) * 0.48}]
set core_height [expr {ceil(($high / $die_aspect - 2 * $core_margin_y) / 3.78) * 3.78}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2), core %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] $core_width $core_height]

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
    set expected [expr {$kind eq "dual" ? "RM_IHPSG13_2P_1024x32_c2_bm_bist" : "RM_IHPSG13_1P_1024x64_c2_bm_bist"}]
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
puts [format "floorplan: rows %.0f um2, utilization %.1f%%" $row_area [expr {100 * $cell_area / $row_area}]]

source flow/pins.tcl
source flow/scan_swap.tcl
source flow/grid.tcl

write_db $results/floorplan/$design.odb
write_def $results/floorplan/$design.def
write_verilog $results/floorplan/$design.v
