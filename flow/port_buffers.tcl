# Port buffers

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {round($port_buffer_reach * $micron)}]

# Return a port name as a plain identifier, tone_data[3] as tone_data_3.
proc plain_name {name} {
    return [string trimright [regsub -all {[^A-Za-z0-9_]+} $name _] _]
}

# Return the centre of a port's pin in database units.
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# collect the signal ports
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $port_buffer_skip} continue
    switch [$bterm getIoType] {
        INPUT { lappend inputs $name }
        OUTPUT { lappend outputs $name }
        default { error "ports: $name is [$bterm getIoType], which takes no port buffer" }
    }
}

# Buffer every input after its pin. A port that reaches no cell yet (scan_in) gets its buffer and an empty net
# here, and the scan stitch hangs the chain on that net.
set port_buffers {}
foreach name $inputs {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set plain [plain_name $name]
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads} {
        set inst [insert_buffer -buffer_cell $port_input_buffer -net [get_nets -of_objects [get_ports $name]] \
            -buffer_name ${plain}_port -net_name ${plain}_in]
        set inst [$block findInst [get_full_name $inst]]
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $port_input_buffer] ${plain}_port]
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect [odb::dbNet_create $block ${plain}_in]
    }
    $inst rename ${plain}_port
    [[$inst findITerm X] getNet] rename ${plain}_in
    dict set port_buffers $name $inst
}

# drive every output through a buffer before its pin
foreach name $outputs {
    set plain [plain_name $name]
    set inst [insert_buffer -buffer_cell $port_output_buffer -load_pins [get_ports $name] \
        -buffer_name ${plain}_port -net_name ${plain}_out]
    set inst [$block findInst [get_full_name $inst]]
    $inst rename ${plain}_port
    [[$inst findITerm A] getNet] rename ${plain}_out
    dict set port_buffers $name $inst
}

# Stop on a port whose net holds more than the port and its buffer, because every other cell must hang behind it.
dict for {name inst} $port_buffers {
    set net [[$block findBTerm $name] getNet]
    set cells [llength [$net getITerms]]
    if {$cells != 1 || [[lindex [$net getITerms] 0] getInst] ne $inst} {
        error "ports: net [$net getName] of $name holds $cells cells besides its port"
    }
}

# gather the row segments and the cells already placed on them
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set own {}
dict for {name inst} $port_buffers { dict set own [$inst getName] 1 }
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [dict exists $own [$inst getName]]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
}

# Return the free stretches of a row segment between x0 and x1.
proc free_spans {x0 y x1} {
    set spans {}
    set start $x0
    if {[dict exists $::taken $y]} {
        foreach used [lsort -integer -index 0 [dict get $::taken $y]] {
            lassign $used low high
            if {$high <= $start || $low >= $x1} continue
            if {$low > $start} { lappend spans [list $start $low] }
            set start [expr {max($start, $high)}]
        }
    }
    if {$start < $x1} { lappend spans [list $start $x1] }
    return $spans
}

# Return the nearest free place {distance x y orient} for a cell of width at pin px py, or nothing within reach.
proc nearest_place {width px py} {
    set best {}
    foreach row $::rows {
        lassign $row x0 y x1 orient
        set dy [expr {abs($y + $::row_height / 2 - $py)}]
        if {$dy > $::reach} continue
        foreach span [free_spans $x0 $y $x1] {
            lassign $span low high
            if {$high - $low < $width} continue
            set x [expr {$px - $width / 2}]
            set x [expr {$x0 + round(double($x - $x0) / $::site_width) * $::site_width}]
            if {$x < $low} { set x [expr {$x0 + (($low - $x0 + $::site_width - 1) / $::site_width) * $::site_width}] }
            if {$x + $width > $high} { set x [expr {$x0 + (($high - $width - $x0) / $::site_width) * $::site_width}] }
            if {$x < $low} continue
            set distance [expr {abs($x + $width / 2 - $px) + $dy}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y $orient] }
        }
    }
    return $best
}

# Place the ports farthest from free rows first, so that the pins beside a SRAM halo or a row end get the nearest
# sites and the middle of a dense group spreads into columns.
set order {}
dict for {name inst} $port_buffers {
    lassign [pin_centre [$block findBTerm $name]] px py
    set place [nearest_place [[$inst getMaster] getWidth] $px $py]
    if {$place eq ""} { error "ports: no row within $port_buffer_reach um of $name" }
    lappend order [list $name [lindex $place 0] $px $py]
}
set order [lsort -real -decreasing -index 1 $order]

# place and fix each buffer
set farthest {}
foreach entry $order {
    lassign $entry name - px py
    set inst [dict get $port_buffers $name]
    set width [[$inst getMaster] getWidth]
    set place [nearest_place $width $px $py]
    if {$place eq ""} { error "ports: no free site within $port_buffer_reach um of $name" }
    lassign $place distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    if {$farthest eq "" || $distance > [lindex $farthest 1]} { set farthest [list $name $distance] }
}

# Keep repair off the buffers and the wire between each buffer and its pin. The buffers keep their size, which
# holds the input capacitance within its limit, and the logic side of each stays free for repair.
foreach name [dict keys $port_buffers] {
    set_dont_touch [get_nets -of_objects [get_ports $name]]
    set_dont_touch [get_cells [[dict get $port_buffers $name] getName]]
}

puts [format "ports: %d input and %d output buffers fixed, farthest %s at %.1f um from its pin" \
    [llength $inputs] [llength $outputs] [lindex $farthest 0] [expr {[lindex $farthest 1] / $micron}]]
