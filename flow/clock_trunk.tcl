# Clock trunk and H-tree

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set trunk_master [$db findMaster $clock_trunk_buffer]
set trunk_buffers {}
set trunk_nets {}

# Return the centre of an instance in microns.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# Place a trunk buffer with its centre near x y (um), fed from net, and return the net that it drives.
proc trunk_buffer {name x y net} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $::block ${name}_out]
    $out setSigType CLOCK
    [$inst findITerm X] connect $out
    set x [expr {round(($x - [$::trunk_master getWidth] / 2.0 / $::micron) * $::micron)}]
    set y [expr {round(($y - [$::trunk_master getHeight] / 2.0 / $::micron) * $::micron)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::trunk_buffers $inst
    lappend ::trunk_nets $out
    return $out
}

# Move each clock gate to the middle of the registers behind it, so that its gated tree stays short and the leaf
# that clocks it lies among them. The legalization below settles them.
set moved 0
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre_of [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} continue
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $count * $micron - [$master getWidth] / 2.0)}] \
        [expr {round($sum_y / $count * $micron - [$master getHeight] / 2.0)}]
    incr moved
}
puts "clock: $moved clock gates moved to the middle of their registers"

# find the root net and its sinks, SRAM clock pins among them
set root [[$block findBTerm clk] getNet]
set sinks {}
set sram_pins {}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_pins $iterm }
}
puts [format "clock: %s drives %d sinks, %d of them SRAM clock pins" [$root getName] [llength $sinks] [llength $sram_pins]]

# SRAM clock pins aside, their flops beside them
source flow/sram_clocks.tcl

# split the sinks into the four lane quarters around the die centre
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $micron}]
set quarters {}
foreach iterm $sinks {
    lassign [centre_of [$iterm getInst]] x y
    set quarter [expr {$y >= $centre_y ? "north" : "south"}][expr {$x < $centre_x ? "west" : "east"}]
    dict lappend quarters $quarter [list $iterm $x $y]
}

# Set the arms from the mean distance of each quarter's sinks to the centre, the same for all four, so that the H stays balanced.
set arm_x 0.0
set arm_y 0.0
dict for {quarter members} $quarters {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + abs([lindex $member 1] - $centre_x)}]
        set sum_y [expr {$sum_y + abs([lindex $member 2] - $centre_y)}]
    }
    set arm_x [expr {$arm_x + $sum_x / [llength $members] / [dict size $quarters]}]
    set arm_y [expr {$arm_y + $sum_y / [llength $members] / [dict size $quarters]}]
    puts [format "clock: %s quarter holds %d sinks" $quarter [llength $members]]
}
puts [format "clock: H-tree arms %.0f um across and %.0f um up and down from (%.0f, %.0f)" $arm_x $arm_y $centre_x $centre_y]

# run the trunk from the clk pin east along its row band, then north to the centre
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {[$pin_box xMax] / $micron + $clock_pin_clearance}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
set east_leg [expr {$centre_x - $pin_x}]
set length [expr {$east_leg + abs($centre_y - $pin_y)}]
set steps [expr {int(ceil($length / $clock_trunk_spacing))}]
set net [trunk_buffer clock_trunk_0 $pin_x $pin_y $root]
for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= $east_leg} {
        set x [expr {$pin_x + $along}]
        set y $pin_y
    } else {
        set x $centre_x
        set y [expr {$pin_y + ($centre_y > $pin_y ? 1 : -1) * ($along - $east_leg)}]
    }
    set net [trunk_buffer clock_trunk_$step $x $y $net]
}
puts [format "clock: trunk of %d buffers over %.0f um, %.0f um apart" [expr {$steps + 1}] $length [expr {$length / $steps}]]

# branch the H: one arm each side of the centre, then a tap buffer for each quarter
set taps {}
foreach side {west east} sign {-1 1} {
    set arm [trunk_buffer clock_arm_$side [expr {$centre_x + $sign * $arm_x}] $centre_y $net]
    foreach half {north south} up {1 -1} {
        dict set taps $half$side [trunk_buffer clock_tap_$half$side [expr {$centre_x + $sign * $arm_x}] \
            [expr {$centre_y + $up * $arm_y}] $arm]
    }
}

# move each sink onto the tap of its quarter
dict for {quarter members} $quarters {
    set tap [dict get $taps $quarter]
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $tap
    }
}

# Legalize the new buffers, then hold them in place and keep repair off them.
detailed_placement
foreach inst $trunk_buffers {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    lassign [centre_of $inst] x y
    puts [format "clock: %s at (%.0f, %.0f)" [$inst getName] $x $y]
}

# give the trunk its wide, spaced wires
create_ndr -name clock_trunk -width [list $clock_trunk_layers *2] -spacing [list $clock_trunk_layers *2]
foreach trunk_net [concat [list $root] $trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}

# Gather the nets behind the clock gates, deepest first. Each gets its own tree ahead of the taps, so that the
# taps' trees can be balanced against the time behind the gates.
proc gated_nets {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set output [[$iterm getInst] findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend found [list $depth [$output getNet]] {*}[gated_nets [$output getNet] [expr {$depth + 1}]]
    }
    return $found
}
set hclk_net [[$block findBTerm hclk] getNet]
set clock_roots [concat [dict values $taps] [list $hclk_net]]
set gated {}
foreach net $clock_roots { lappend gated {*}[gated_nets $net 1] }
set gated_levels {}
foreach pair [lsort -integer -decreasing -index 0 $gated] { dict lappend gated_levels [lindex $pair 0] [[lindex $pair 1] getName] }
set clock_roots [lmap net $clock_roots { $net getName }]
dict for {depth nets} $gated_levels { puts "clock: [llength $nets] gated nets at depth $depth" }
