# Pins of jabbah_irc_c8

# Return the box of an instance in microns.
proc box_of {name} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set box [[$block findInst $name] getBBox]
    list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]
}

# Return the names of the ports that match any of the patterns.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}

# west: tones into the middle of the tag corridor, between the channel-estimate SRAMs
set middle [expr {([lindex [box_of u_lane1.u_chan.u_macro] 3] + [lindex [box_of u_lane0.u_chan.u_macro] 1]) / 2}]
set_io_pin_constraint -pin_names [ports_matching {tone_*}] \
    -region left:[expr {$middle - $tone_pin_span / 2}]-[expr {$middle + $tone_pin_span / 2}]

# west: clock and reset at the south-west corner, in lane 1's symbol channel beside the clock root
set low [expr {[lindex [box_of u_lane1.u_sym_lo.u_macro] 3] + $macro_halo}]
set_io_pin_constraint -pin_names {clk rst_n} -region left:$low-[expr {$low + $clock_pin_span}]

# north: modulation and AHB-Lite between lane 0's symbol and covariance stacks
set low [expr {[lindex [box_of u_lane0.u_sym_lo.u_macro] 2] + $macro_halo}]
set high [expr {[lindex [box_of u_lane0.u_cov_lo.u_macro] 0] - $macro_halo}]
set_io_pin_constraint -pin_names [ports_matching {mod_* hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}] \
    -region top:$low-$high

# east: LLRs between the two covariance stacks
set low [expr {[lindex [box_of u_lane1.u_cov_hi.u_macro] 3] + $macro_halo}]
set high [expr {[lindex [box_of u_lane0.u_cov_hi.u_macro] 1] - $macro_halo}]
set_io_pin_constraint -pin_names [ports_matching {llr_*}] -region right:$low-$high

# south: scan in the middle of the stretch between lane 1's symbol and covariance stacks
set middle [expr {([lindex [box_of u_lane1.u_sym_lo.u_macro] 2] + [lindex [box_of u_lane1.u_cov_lo.u_macro] 0]) / 2}]
set_io_pin_constraint -pin_names [ports_matching {test_mode scan_en scan_in* scan_out*}] \
    -region bottom:[expr {$middle - 100}]-[expr {$middle + 100}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks

# stop on a port that no region holds
set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} { error "pins: [$bterm getName] is not placed" }
    incr placed
}
puts "pins: $placed signal pins placed by the data flow"
