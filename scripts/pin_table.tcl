# Pin table of a layout
#
# openroad -exit scripts/pin_table.tcl, with PIN_DEF naming the DEF to read and PIN_TABLE the Tcl file to write.

source flow/settings.tcl
source flow/views.tcl
read_def $::env(PIN_DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Return the edge that a pin's box touches.
proc edge_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

# collect one box per signal pin, by edge
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        error "pin_table: $name has [llength $pins] pins, not one with one box"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set edge [edge_of $box]
    if {$edge eq "inside"} { error "pin_table: $name is not on the die edge" }
    set along [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
    lappend rows [list $edge $along $name [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
        [expr {[$box getDX] / $micron}] [expr {[$box getDY] / $micron}]]
}
if {![llength $rows]} { error "pin_table: no signal pin in $::env(PIN_DEF)" }

# write the pins edge by edge, each in order along it
set out [open $::env(PIN_TABLE) w]
puts $out "# Signal pins of release 1.0"
puts $out "#"
puts $out "# Written by scripts/pin_table.tcl from release 1.0's final DEF (make pin-table), so do not edit it by hand."
foreach edge {west north east south} {
    set group [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]]
    if {![llength $group]} continue
    puts $out "\n# $edge"
    foreach row $group {
        lassign $row edge along name layer x y width height
        puts $out [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
            $name $layer $x $y $width $height]
    }
    puts "pin_table: [llength $group] pins on the $edge edge"
}
close $out
puts "pin_table: [llength $rows] signal pins written to $::env(PIN_TABLE)"
