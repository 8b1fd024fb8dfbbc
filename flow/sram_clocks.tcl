# SRAM clocks on the register leaves

# Return 1 if the instance is a buffer or an inverter: one input, one output, no clock.
proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && [$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]}
}

proc repeater_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$direction eq "in" && [$iterm isInputSignal]} { return $iterm }
        if {$direction eq "out" && [$iterm isOutputSignal]} { return $iterm }
    }
}

# Return the flops that drive a net, or that it reaches, through repeaters.
proc flops_on {net direction {depth 0}} {
    if {$net eq "NULL" || $depth > 8} { return {} }
    set found {}
    foreach iterm [$net getITerms] {
        if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            set next [repeater_pin $inst [expr {$direction eq "back" ? "in" : "out"}]]
            lappend found {*}[flops_on [$next getNet] $direction [expr {$depth + 1}]]
        }
    }
    return $found
}

# Return the net ahead of the repeaters that drive a net.
proc source_net {net} {
    for {set step 0} {$step < 8} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![is_repeater $driver]} break
        set net [[repeater_pin $driver in] getNet]
    }
    return $net
}

# Return the nets below a clock net through repeaters alone, the net itself first.
proc ungated_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} { lappend nets {*}[ungated_nets [[repeater_pin $inst out] getNet]] }
    }
    return $nets
}

# Return the number of loads on a net, and how many of them are flops.
proc load_count {net} {
    set loads 0
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} { incr flops }
    }
    list $loads $flops
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc driver_place {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [centre_of [$iterm getInst]] } }
    return {0 0}
}

proc pin_place {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# The tree builder would give the SRAM clock pins leaves of their own, earlier than the flops. Set the pins aside, and move
# the ungated flops of each SRAM's own module, or else those at its pins, beside its clock pin, so that the tree builder
# gives them a leaf there at the depth of the flops. sram_leaves.tcl hangs the SRAM on that leaf once the tree stands.
set tree [ungated_nets $root]
set ungated_flops {}
foreach net $tree {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} { lappend ungated_flops $inst }
    }
}

set sram_flops {}
foreach pin $sram_pins {
    set sram [$pin getInst]
    if {[dict exists $sram_flops $sram]} continue
    set here [pin_place $pin]

    # rank the candidates: own module first, then by distance
    set module [join [lrange [split [$sram getName] .] 0 end-1] .].
    set related {}
    foreach flop $ungated_flops {
        if {[string first $module [$flop getName]] == 0} { lappend related $flop }
    }
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || $iterm in $sram_pins} continue
        if {[$iterm isInputSignal]} {
            set found [concat [flops_on $net back] [flops_on [source_net $net] forward]]
        } else {
            set found [flops_on $net forward]
        }
        foreach flop $found { if {[[$flop findITerm CLK] getNet] eq $root && $flop ni $related} { lappend related $flop } }
    }
    set claimed [concat {*}[dict values $sram_flops]]
    set ranked [lsort -real -index 1 [lsort -real -index 0 [lmap flop $related {
        list [distance [centre_of $flop] $here] [expr {[string first $module [$flop getName]] == 0 ? 0 : 1}] $flop
    }]]]
    set chosen {}
    foreach pair $ranked {
        set flop [lindex $pair 2]
        if {$flop in $claimed} continue
        if {[llength $chosen] >= $sram_leaf_flops} break
        lappend chosen $flop
        set master [$flop getMaster]
        $flop setLocation [expr {round([lindex $here 0] * $micron - [$master getWidth] / 2.0)}] \
            [expr {round([lindex $here 1] * $micron - [$master getHeight] / 2.0)}]
    }
    dict set sram_flops $sram $chosen
    puts "clock: [$sram getName] keeps [lmap flop $chosen { $flop getName }] beside its clock pin"
}
foreach pin $sram_pins {
    $pin disconnect
    set sinks [lsearch -all -inline -not -exact $sinks $pin]
}
