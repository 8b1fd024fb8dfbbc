# Pins

# Place every signal pin where release 1.0 has it, so that the block stays a drop-in replacement whatever the
# netlist. place_pin fixes each one, so no later step moves it.
source flow/jabbah_irc/pins_1_0.tcl

# stop on a port that the table leaves out
set placed 0
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName]; continue }
    incr placed
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports are not in release 1.0's pin table, such as [lrange $unplaced 0 4]"
}
puts "pins: $placed signal pins placed as in release 1.0"
