# Outline of jabbah_irc_c8

# Return the core area outside the SRAMs and their halos for a die of the given width.
proc free_area {die_width} {
    global die_aspect core_margin_x core_margin_y dual single
    set width [expr {$die_width - 2 * $core_margin_x}]
    set height [expr {$die_width / $die_aspect - 2 * $core_margin_y}]
    set plan [sram_plan $width $height $dual $single]
    expr {$width * $height - [covered_area [keepout_boxes $plan $width $height]]}
}

# Start no smaller than the plan allows: the symbol and covariance stacks apart along the long edge, and the west
# column of stacks and channel-estimate SRAMs with the tag corridor between them.
lassign $dual dual_w dual_h
lassign $single single_w single_h
set west_column [expr {2 * (2 * $dual_h + $symbol_channel + 2 * $macro_halo + $single_h) + $tag_corridor_min}]
set low [expr {max($west_strip + 2 * $dual_w + 2 * $macro_halo + $logic_gap_min + 2 * $core_margin_x,
                   $die_aspect * ($west_column + 2 * $core_margin_y))}]
if {$cell_area / [free_area $low] < $target_utilization} {
    puts "floorplan: the SRAMs set the die, utilization stays under target"
}

# Size the die for the target utilization of the core less the SRAMs and their halos, then round the core up to
# whole sites (0.48 um) and rows (3.78 um).
set high [expr {max($low, 6000.0)}]
while {$high - $low > 0.5} {
    set middle [expr {($low + $high) / 2}]
    if {$cell_area / [free_area $middle] > $target_utilization} { set low $middle } else { set high $middle }
}
set core_width [expr {ceil(($high - 2 * $core_margin_x) / 0.48) * 0.48}]
set core_height [expr {ceil(($high / $die_aspect - 2 * $core_margin_y) / 3.78) * 3.78}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set sram_keepout [covered_area [keepout_boxes [sram_plan $core_width $core_height $dual $single] $core_width $core_height]]
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2), core %.2f x %.2f um, SRAMs with halos %.0f um2, %.1f%% of the rest" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] $core_width $core_height $sram_keepout \
    [expr {100 * $cell_area / ($core_width * $core_height - $sram_keepout)}]]
