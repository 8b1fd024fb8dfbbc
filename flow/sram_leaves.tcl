# SRAM clocks on the leaves of their flops

# Hang each SRAM's clock pins on the leaf of the flop set beside them, making room under the fanout limit by moving
# the leaf's sinks that lie nearest another leaf of flops with room onto that leaf.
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

    # Move off the sinks that land nearest a leaf with room, one at a time, so that no sink is sent far across the
    # quarter: taking the sinks farthest from the SRAM instead once hung a flop 550 um from its new leaf.
    set over [expr {[lindex [load_count $leaf] 0] + [llength $pins] - $clock_max_fanout}]
    for {set moved 0} {$moved < $over} {incr moved} {
        set best ""
        set best_gap 1e9
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal] || [$iterm getInst] in $flops} continue
            set place [pin_place $iterm]
            foreach net $flop_leaves {
                if {$net eq $leaf || [lindex [load_count $net] 0] >= $clock_max_fanout} continue
                set gap [distance [driver_place $net] $place]
                if {$gap < $best_gap} { set best_gap $gap; set best [list $iterm $net] }
            }
        }
        if {$best eq ""} { error "clock: no leaf has room for a sink of [$leaf getName]" }
        lassign $best iterm target
        $iterm disconnect
        $iterm connect $target
        puts [format "clock: %s moved to %s, %.0f um from its driver" [[$iterm getInst] getName] [$target getName] $best_gap]
    }
    foreach iterm $pins { $iterm connect $leaf }
    lassign [load_count $leaf] loads flop_count
    puts [format "clock: %s on %s with %d flops, driver %.0f um away, %d sinks moved off" \
        [$sram getName] [$leaf getName] $flop_count [distance [driver_place $leaf] $here] [expr {max($over, 0)}]]
}
