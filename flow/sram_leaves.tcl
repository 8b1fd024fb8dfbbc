# SRAM clocks on the leaves of their flops

# Hang each SRAM's clock pins on the leaf of the flop set beside them, making room under the fanout limit by moving the
# leaf's farthest sinks to the nearest leaf of flops that has room.
set tree [ungated_nets $root]
set flop_leaves {}
foreach net $tree {
    lassign [load_count $net] loads flops
    if {$flops} { lappend flop_leaves $net }
}

dict for {sram flops} $sram_flops {
    set pins {}
    foreach iterm $sram_pins { if {[$iterm getInst] eq $sram} { lappend pins $iterm } }
    set here [pin_place [lindex $pins 0]]
    if {[llength $flops]} {
        set leaf [[[lindex $flops 0] findITerm CLK] getNet]
    } else {
        set ranked [lsort -real -index 0 [lmap net $flop_leaves { list [distance [driver_place $net] $here] $net }]]
        set leaf [lindex $ranked 0 1]
    }

    set over [expr {[lindex [load_count $leaf] 0] + [llength $pins] - $clock_max_fanout}]
    if {$over > 0} {
        set movable {}
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ni $flops} { lappend movable [list [distance [pin_place $iterm] $here] $iterm] }
        }
        foreach pair [lrange [lsort -real -decreasing -index 0 $movable] 0 [expr {$over - 1}]] {
            set iterm [lindex $pair 1]
            set place [pin_place $iterm]
            set target ""
            set nearest 1e9
            foreach net $flop_leaves {
                if {$net eq $leaf || [lindex [load_count $net] 0] >= $clock_max_fanout} continue
                set gap [distance [driver_place $net] $place]
                if {$gap < $nearest} { set nearest $gap; set target $net }
            }
            if {$target eq ""} { error "clock: no leaf has room for [[$iterm getInst] getName]" }
            $iterm disconnect
            $iterm connect $target
        }
    }
    foreach iterm $pins { $iterm connect $leaf }
    lassign [load_count $leaf] loads flop_count
    puts [format "clock: %s on %s with %d flops, driver %.0f um away, %d sinks moved off" \
        [$sram getName] [$leaf getName] $flop_count [distance [driver_place $leaf] $here] [expr {max($over, 0)}]]
}
