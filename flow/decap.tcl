# Decap beside the clock leaves and the multipliers

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set reach [expr {round($decap_reach * $micron / $site_width) * $site_width}]

# The clock tree's last stages: whatever drives a register's or an SRAM's clock pin, and every clock gate.
set targets {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set pins {}
    foreach name {CLK A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
    }
    if {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} { dict set targets [$inst getName] clock }
    foreach iterm $pins {
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
                dict set targets [[$driver getInst] getName] clock
            }
        }
    }
}
set clock_count [dict size $targets]

# The multipliers: the logic between registers of the weight units and the combiners, fed by one and feeding one.
set unit_registers {u_lane*.u_weight.* u_lane*.u_combiner.*}
set fed {}
foreach cell [get_fanout -from [get_pins [lmap unit $unit_registers { string cat $unit /Q }]] -flat -only_cells] {
    dict set fed [get_full_name $cell] 1
}
set feeding [get_fanin -to [get_pins [lmap unit $unit_registers { string cat $unit /D }]] -flat -only_cells]
foreach cell [get_cells -filter "is_sequential == false" $feeding] {
    set name [get_full_name $cell]
    if {[dict exists $fed $name] && ![dict exists $targets $name]} { dict set targets $name logic }
}
puts "decap: [expr {[dict size $targets] - $clock_count}] cells of multiplier logic, $clock_count cells of the clock tree's last stages"

# gather the row segments and the cells in each row by their lower edge
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

# Find the gaps of each row with the cells on either side, and keep the parts within reach of a target: along its
# own row for every target, in the rows above and below as well for the clock cells.
set gaps {}
set clock_spans {}
dict for {y row_segments} $segments {
    set row_cells [expr {[dict exists $cells $y] ? [lsort -integer -index 0 [dict get $cells $y]] : {}}]
    foreach segment $row_segments {
        lassign $segment low high orient
        set left ""
        set cursor $low
        foreach cell [concat $row_cells [list [list $high $high ""]]] {
            lassign $cell x0 x1 name
            if {$x1 <= $low || $x0 > $high} continue
            if {$x0 > $cursor} { dict lappend gaps $y [list $cursor $x0 $left $name $orient] }
            set cursor [expr {max($cursor, $x1)}]
            set left $name
            if {$name ne "" && [dict exists $targets $name] && [dict get $targets $name] eq "clock"} {
                foreach dy [list -$row_height $row_height] { dict lappend clock_spans [expr {$y + $dy}] [list $x0 $x1] }
            }
        }
    }
}

# Return the parts of a gap to fill, as site-aligned spans.
proc gap_parts {y gap} {
    global targets reach clock_spans
    lassign $gap low high left right
    set parts {}
    if {$left ne "" && [dict exists $targets $left]} { lappend parts [list $low [expr {min($high, $low + $reach)}]] }
    if {$right ne "" && [dict exists $targets $right]} { lappend parts [list [expr {max($low, $high - $reach)}] $high] }
    if {[dict exists $clock_spans $y]} {
        foreach span [dict get $clock_spans $y] {
            lassign $span x0 x1
            set from [expr {max($low, $x0 - $reach)}]
            set to [expr {min($high, $x1 + $reach)}]
            if {$from < $to} { lappend parts [list $from $to] }
        }
    }
    # merge the overlapping parts
    set merged {}
    foreach part [lsort -integer -index 0 $parts] {
        lassign $part from to
        if {[llength $merged] && $from <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $to)}]
        } else {
            lappend merged $part
        }
    }
    return $merged
}

# fill each part with the widest decap cell that fits, then the next
set masters [lmap name $decap_cells { $db findMaster $name }]
set counts {}
set index 0
dict for {y row_gaps} $gaps {
    foreach gap $row_gaps {
        set orient [lindex $gap 4]
        foreach part [gap_parts $y $gap] {
            lassign $part cursor end
            foreach master $masters {
                while {$cursor + [$master getWidth] <= $end} {
                    set inst [odb::dbInst_create $block $master decap_$index]
                    $inst setOrient $orient
                    $inst setLocation $cursor $y
                    $inst setPlacementStatus PLACED
                    incr cursor [$master getWidth]
                    dict incr counts [$master getName]
                    incr index
                }
            }
        }
    }
}

# report the count, area and gate capacitance of the decap cells
set area 0.0
set capacitance 0.0
set out [open $results/route/decap.rpt w]
foreach master $masters {
    set name [$master getName]
    set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set capacitance [expr {$capacitance + $count * [dict get $decap_capacitance $name]}]
    puts $out "$name $count"
}
puts $out [format "cells %d, area %.0f um2, gate capacitance %.1f pF" $index $area $capacitance]
close $out
puts [format "decap: %d cells (%s), %.0f um2, %.1f pF of gate capacitance" $index $counts $area $capacitance]
