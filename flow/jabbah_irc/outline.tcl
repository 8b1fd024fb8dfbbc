# Outline of jabbah_irc

# Keep release 1.0's outline, so that the block stays a drop-in replacement. The core must be whole sites
# (0.48 um) wide and whole rows (3.78 um) high, because the floorplan would shrink it otherwise, and the SRAMs with it.
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
foreach {size step} [list $core_width 0.48 $core_height 3.78] {
    if {abs($size / $step - round($size / $step)) > 1e-6} { error "floorplan: core size $size um is no multiple of $step um" }
}
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2), core %.2f x %.2f um, as in release 1.0" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] $core_width $core_height]
