# SRAM plan of jabbah_irc_c8

# Return {slot master_kind orientation x y width height} for the ten SRAMs in a core of the given size.
# Lane 1 fills the south half and lane 0 mirrors it in the north half. Each lane stacks its symbol buffers at the
# west end and its covariance SRAMs at the east end, each pair with the pins facing across a channel, and backs its
# channel-estimate SRAM onto the symbol stack with the pins toward the tag corridor at mid-height. The west SRAMs
# stand off the core's west edge by west_strip, which leaves a strip of rows from the corridor to both symbol channels.
proc sram_plan {width height dual single} {
    global symbol_channel covariance_channel macro_halo west_strip
    lassign $dual dual_w dual_h
    lassign $single single_w single_h
    set plan {}
    foreach lane {0 1} {
        set slots [list \
            sym_lo dual $west_strip 0.0 MX \
            sym_hi dual $west_strip [expr {$dual_h + $symbol_channel}] R0 \
            cov_lo dual [expr {$width - $dual_w}] 0.0 MX \
            cov_hi dual [expr {$width - $dual_w}] [expr {$dual_h + $covariance_channel}] R0 \
            chan single $west_strip [expr {2 * $dual_h + $symbol_channel + 2 * $macro_halo}] MX]
        foreach {kind master x y orient} $slots {
            set h [expr {$master eq "dual" ? $dual_h : $single_h}]
            set w [expr {$master eq "dual" ? $dual_w : $single_w}]
            if {$lane == 0} {
                set y [expr {$height - $y - $h}]
                set orient [dict get {MX R0 R0 MX} $orient]
            }
            lappend plan [list u_lane$lane.u_$kind.u_macro $master $orient $x $y $w $h]
        }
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
