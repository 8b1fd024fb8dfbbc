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
