# Floorplan and scan check
#
# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF naming a placed DEF, or the floorplan's with
# CHECK_STAGE=floorplan; it exits 1 on any failure. FLOW_DESIGN names the configuration, whose plan it holds the
# layout to.

source flow/settings.tcl
source flow/views.tcl
read_def $::env(CHECK_DEF)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
puts "check_floorplan: $design, $stage stage, $::env(CHECK_DEF)"

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {ok what} {
    global failures
    puts "[expr {$ok ? {pass} : {FAIL}}]: $what"
    if {!$ok} { incr failures }
}

proc um {value} { format %.2f [expr {$value / $::micron}] }

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_mm2 [expr {[$die dx] * [$die dy] / $micron / $micron / 1e6}]
check [expr {$die_mm2 < 7.0}] "die [um [$die dx]] x [um [$die dy]] um is [format %.3f $die_mm2] mm2, under 7"
set aspect [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($aspect - $die_aspect) < 0.02}] "die aspect [format %.3f $aspect], wide, near $die_aspect"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}

# A frozen outline must be release 1.0's to the database unit. A sized one must give the target utilization over
# the core less the SRAMs and their halos, which only the floorplan's netlist (the synthesized cells, flops in their
# scan twins) can show.
if {![info exists target_utilization]} {
    set frozen [list 0 0 [expr {round($die_width * $micron)}] [expr {round($die_height * $micron)}] \
        [expr {round($core_margin_x * $micron)}] [expr {round($core_margin_y * $micron)}] \
        [expr {round(($die_width - $core_margin_x) * $micron)}] [expr {round(($die_height - $core_margin_y) * $micron)}]]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    check [expr {$outline eq $frozen}] "die and core as in release 1.0: core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] um"
} elseif {$stage eq "floorplan"} {
    # Cut the core at every halo edge and add up the pieces that some SRAM's halo covers.
    set halo_um [expr {round($macro_halo * $micron)}]
    set boxes {}
    set xs [list [$core xMin] [$core xMax]]
    set ys [list [$core yMin] [$core yMax]]
    dict for {name inst} $macros {
        set box [$inst getBBox]
        set keep [list [expr {max([$core xMin], [$box xMin] - $halo_um)}] [expr {max([$core yMin], [$box yMin] - $halo_um)}] \
            [expr {min([$core xMax], [$box xMax] + $halo_um)}] [expr {min([$core yMax], [$box yMax] + $halo_um)}]]
        lappend boxes $keep
        lappend xs [lindex $keep 0] [lindex $keep 2]
        lappend ys [lindex $keep 1] [lindex $keep 3]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set kept 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set x [lindex $xs $i]
            set y [lindex $ys $j]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1} {
                    set kept [expr {$kept + double([lindex $xs $i+1] - $x) * ([lindex $ys $j+1] - $y)}]
                    break
                }
            }
        }
    }
    set synthesized 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} { set synthesized [expr {$synthesized + double([$master getWidth]) * [$master getHeight]}] }
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set sized [expr {$synthesized / ($core_area - $kept)}]
    check [expr {abs($sized - $target_utilization) <= 0.005}] [format \
        "core %.0f um2 = SRAMs with halos %.0f um2 + cells with scan %.0f um2 / %.4f, within 0.005 of %.2f" \
        [expr {$core_area / $micron / $micron}] [expr {$kept / $micron / $micron}] [expr {$synthesized / $micron / $micron}] \
        $sized $target_utilization]
} else {
    puts "skip: the core by the utilization formula, checked on the floorplan"
}

# SRAMs: found by master and path, each at its end of the die and facing the logic
check [expr {[dict size $macros] == $sram_count}] "[dict size $macros] SRAMs placed"
dict for {name want} $check_srams {
    lassign $want kind end edge orient
    if {![dict exists $macros $name]} { check 0 "$name is missing"; continue }
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    set ok [string match "RM_IHPSG13_${kind}_*" [[$inst getMaster] getName]]
    set ok [expr {$ok && [$inst getOrient] eq [dict get {N R0 FS MX} $orient]}]
    if {$end eq "west"} { set ok [expr {$ok && [$box xMin] - [$core xMin] <= $check_west_reach * $micron}] }
    if {$end eq "east"} { set ok [expr {$ok && [$box xMax] == [$core xMax]}] }
    if {$edge eq "north"} { set ok [expr {$ok && [$box yMax] == [$core yMax]}] }
    if {$edge eq "south"} { set ok [expr {$ok && [$box yMin] == [$core yMin]}] }
    set ok [expr {$ok && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    check $ok "$name: [[$inst getMaster] getName] [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), expected $kind $end $edge $orient"
}

# stacked pairs: pins face each other across the channel
foreach {label lower upper least} $check_channels {
    set gap [expr {[[[dict get $macros $upper] getBBox] yMin] - [[[dict get $macros $lower] getBBox] yMax]}]
    check [expr {$gap >= $least * $micron}] "$label channel [um $gap] um, at least $least"
}

# keep-outs: no standard cell within the halo of an SRAM
set halo [expr {round($macro_halo * $micron) - 1}]
set inside 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    dict for {name macro} $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {$inside < 5} { puts "  [$inst getName] lies within the halo of $name" }
            incr inside
        }
    }
}
check [expr {$inside == 0}] "$inside cells within the $macro_halo um halos"

# utilization of the rows left beside the SRAMs and their halos
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set utilization [expr {100 * $cell_area / $row_area}]
set limit [expr {$stage eq "floorplan" ? 100 * $place_density : 75.0}]
check [expr {$utilization <= $limit}] "utilization [format %.1f $utilization]% of [format %.0f [expr {$row_area / $micron / $micron}]] um2 of rows, at most $limit%"

# pins: each group on its edge and between the SRAMs
proc edge_of {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $check_pin_sides { if {[string match $pattern $name]} { set want $side; break } }
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} { lappend misplaced "$name unplaced"; continue }
    if {[edge_of $bterm] ne $want} { lappend misplaced "$name on [edge_of $bterm], not $want" }
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { lappend high_pins "$name on $layer" }
}
check [expr {[llength $misplaced] == 0}] "port sides [lrange $misplaced 0 4]"
check [expr {[llength $high_pins] == 0}] "signal pins on Metal2 to Metal5 [lrange $high_pins 0 4]"
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
lassign $check_clock_below corner_sram reach
set lowest [[[dict get $macros $corner_sram] getBBox] yMax]
check [expr {[$clock_box yMin] < $lowest + $reach * $micron}] "clk at the south-west corner, [um [$clock_box yMin]] um up the west edge"

# routing layers and the grid: nothing on TopMetal2, supply pins on TopMetal1
check [expr {$max_routing_layer eq "Metal5"}] "signal routing up to $max_routing_layer"
set top2 0
set supply_pins {}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    foreach wire [$supply getSWires] { foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top2 }
    } }
    foreach bterm [$supply getBTerms] { foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
    } } }
}
check [expr {$top2 == 0}] "$top2 supply shapes on TopMetal2"
check [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "TopMetal1"}] "supply pins on [lsort -unique $supply_pins]"

# scan chains: every scan flop on one of the chains from scan_in to scan_out
if {$stage eq "floorplan"} {
    puts "skip: scan chains, stitched at placement"
    puts "check_floorplan: $failures failed"
    exit [expr {$failures ? 1 : 0}]
}
set scan_masters [dict values $scan_twins]
set scan_flops {}
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] in $scan_masters} { dict set scan_flops [$inst getName] 1 } }

# Return the scan inputs and output ports that a net reaches through buffers, inverters and lockup latches, each
# with its inversions and the latches passed.
proc scan_loads {net {inverted 0} {latches 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted $latches] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} { lappend found [list flop $inst $inverted $latches] }
        set flip [string match sg13g2_inv_* $master]
        set latch [expr {[string match {sg13g2_dl[hl]*} $master] && $pin eq "D"}]
        if {$flip || $latch || [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet] [expr {$inverted ^ $flip}] [expr {$latches + $latch}]]
                }
            }
        }
    }
    return $found
}

# Return the clock port behind a clock net, through buffers, inverters and clock gates.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm; break } }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
set lengths {}
set inversions 0
set seen {}
set broken {}
set latched 0
set unlatched {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set end ""
    set previous ""
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} { lappend broken "chain $chain forks or stops after $length flops"; if {[info exists ::env(CHECK_VERBOSE)]} { puts "  [$net getName]: $loads" }; break }
        lassign [lindex $loads 0] kind item flipped passed
        incr inversions $flipped
        if {$kind eq "port"} { set end $item; break }
        dict set seen [$item getName] 1

        # note each link from one clock port to the other, and whether a latch holds it
        set port [clock_port [[$item findITerm CLK] getNet]]
        if {$previous ne "" && $port ne $previous} {
            if {$passed} { incr latched } else { lappend unlatched "chain $chain at [$item getName]" }
        }
        set previous $port
        incr length
        set net [[$item findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends at '$end'" }
    lappend lengths $length
}
check [expr {[llength $broken] == 0}] "chains run scan_in\[i\] to scan_out\[i\] [lrange $broken 0 3]"
check [expr {[llength $unlatched] == 0}] \
    "$latched links between clock ports through a lockup latch, [llength $unlatched] without [lrange $unlatched 0 3]"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check [expr {[dict size $seen] == [dict size $scan_flops] && $spread <= 1}] \
    "[dict size $seen] of [dict size $scan_flops] scan flops on $scan_chains chains of $lengths, $inversions links inverted"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
