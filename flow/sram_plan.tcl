# SRAM plan

# Return {slot master_kind orientation x y width height} for the ten SRAMs in a core of the given size.
# Lane 0 fills the north half with its pins facing south, and lane 1 mirrors it in the south half.
proc sram_plan {width height dual single} {
    global pair_gap covariance_channel tag_corridor
    lassign $dual dual_w dual_h
    lassign $single single_w single_h
    set middle [expr {$height / 2.0}]
    set plan {}
    foreach lane {0 1} {
        if {$lane == 0} {
            set edge_y [expr {$height - $dual_h}]
            set stack_y [expr {$height - 2 * $dual_h - $covariance_channel}]
            set chan_y [expr {$middle + $tag_corridor / 2.0}]
            lassign {R0 MX} facing backing
        } else {
            set edge_y 0.0
            set stack_y [expr {$dual_h + $covariance_channel}]
            set chan_y [expr {$middle - $tag_corridor / 2.0 - $single_h}]
            lassign {MX R0} facing backing
        }
        lappend plan [list u_lane$lane.u_sym_lo.u_macro dual $facing 0.0 $edge_y $dual_w $dual_h]
        lappend plan [list u_lane$lane.u_sym_hi.u_macro dual $facing [expr {$dual_w + $pair_gap}] $edge_y $dual_w $dual_h]
        lappend plan [list u_lane$lane.u_cov_lo.u_macro dual $facing [expr {$width - $dual_w}] $edge_y $dual_w $dual_h]
        lappend plan [list u_lane$lane.u_cov_hi.u_macro dual $backing [expr {$width - $dual_w}] $stack_y $dual_w $dual_h]
        lappend plan [list u_lane$lane.u_chan.u_macro single $backing 0.0 $chan_y $single_w $single_h]
    }
    return $plan
}

# Return the area of the union of boxes {x0 y0 x1 y1}.
proc covered_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# Return the SRAM boxes grown by the halo and cut at the core's edge.
proc keepout_boxes {plan width height} {
    global macro_halo
    set boxes {}
    foreach slot $plan {
        lassign $slot name kind orient x y w h
        lappend boxes [list [expr {max(0.0, $x - $macro_halo)}] [expr {max(0.0, $y - $macro_halo)}] \
                           [expr {min($width, $x + $w + $macro_halo)}] [expr {min($height, $y + $h + $macro_halo)}]]
    }
    return $boxes
}
