# Abstract against the routed layout
#
# $(LAYOUT) scripts/handoff_abstract.tcl, with HANDOFF_DIR naming the hand-off folder. It exits 1 on any failure.

source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)

source flow/views.tcl
read_def $results/final/$design.def
read_lef -library $handoff/$design.lef
puts "abstract: $handoff/$design.lef against $results/final/$design.def"

set failures 0
proc check {ok what} {
    global failures
    puts "[expr {$ok ? {PASS} : {FAIL}}]: $what"
    if {!$ok} { incr failures }
}

proc microns {value} { format %.3f [expr {$value / 1000.0}] }

proc box_text {box} {
    format "%s %s %s %s %s" [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
    puts "FAIL: $handoff/$design.lef has no macro $design"
    exit 1
}

# outline
set die [$block getDieArea]
check [expr {[$master getType] eq "BLOCK"}] "macro class [$master getType], BLOCK expected"
check [expr {[$die xMin] == 0 && [$die yMin] == 0}] "die starts at the origin"
check [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "size [microns [$master getWidth]] x [microns [$master getHeight]] um, die [microns [$die dx]] x [microns [$die dy]] um"

# pins, both ways, with direction, use and every shape
set pin_layers {}
set missing {}
set differing {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || $mterm eq ""} { lappend missing $name; continue }
    set layout_shapes {}
    foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend layout_shapes [box_text $box] } }
    set abstract_shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend abstract_shapes [box_text $box]
            dict lappend pin_layers [$bterm getSigType] [[$box getTechLayer] getName]
        }
    }
    if {[$bterm getIoType] ne [$mterm getIoType] || [lsort $layout_shapes] ne [lsort $abstract_shapes]} {
        lappend differing $name
    }
}
set extra {}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] in {NULL {}}} { lappend extra [$mterm getName] }
}
check [expr {![llength $missing]}] "every one of [llength [$block getBTerms]] layout pins in the abstract[expr {[llength $missing] ? ", missing [lrange $missing 0 9]" : ""}]"
check [expr {![llength $extra]}] "no abstract pin outside the layout[expr {[llength $extra] ? ": [lrange $extra 0 9]" : ""}]"
check [expr {![llength $differing]}] "direction and shapes of every pin as in the layout[expr {[llength $differing] ? ", differing [lrange $differing 0 9]" : ""}]"

# layers of the pins
dict for {use layers} $pin_layers {
    set counts {}
    foreach layer $layers { dict incr counts $layer }
    puts "  $use pin shapes by layer: $counts"
}
set supply_layers [lsort -unique [concat {*}[lmap use {POWER GROUND} {
    expr {[dict exists $pin_layers $use] ? [dict get $pin_layers $use] : {}}
}]]]
check [expr {$supply_layers eq "TopMetal1"}] "supply pins on TopMetal1 alone ([join $supply_layers {, }])"
set signal_layers [lsort -unique [concat {*}[lmap use {SIGNAL CLOCK} {
    expr {[dict exists $pin_layers $use] ? [dict get $pin_layers $use] : {}}
}]]]
check [expr {[llength $signal_layers] && ![llength [lmap layer $signal_layers {
    if {$layer in [list $pin_layer_horizontal $pin_layer_vertical]} continue
    set layer
}]]}] "signal pins on $pin_layer_vertical and $pin_layer_horizontal ([join $signal_layers {, }])"

# obstructions: closed up to TopMetal1, TopMetal2 free for the parent
set closed {}
set obstruction_layers {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    lappend obstruction_layers $layer
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend closed $layer
    }
}
set obstruction_layers [lsort -unique $obstruction_layers]
puts "  obstructions on [join $obstruction_layers {, }], closed over the die on [join [lsort -unique $closed] {, }]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    check [expr {$layer in $closed}] "$layer closed over the whole die"
}
check [expr {"TopMetal2" ni $obstruction_layers && "TopMetal2" ni [concat {*}[dict values $pin_layers]]}] \
    "TopMetal2 free of obstructions and pins"

if {$failures} {
    puts "abstract: $failures failure(s)"
    exit 1
}
puts "abstract: all checks passed"
