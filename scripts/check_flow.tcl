# Layout checks for continuous integration
#
# $(LAYOUT) scripts/check_flow.tcl, with CHECK_STAGE (place or route). A routed stage also needs its drc.rpt and SPEF
# beside the database. It exits 1 on any failure.

source flow/settings.tcl
set stage $::env(CHECK_STAGE)
set_thread_count $threads
source flow/corners.tcl
read_db $results/$stage/$design.odb
if {$stage ne "place"} { set clock_tree_built 1 }
puts "check_flow: $results/$stage/$design.odb"

set failures 0
proc check {ok what} {
    global failures
    puts "[expr {$ok ? {PASS} : {FAIL}}]: $what"
    if {!$ok} { incr failures }
}

# constraints: every name in every mode matches something
with_output_to_variable messages { source flow/modes.tcl }
set unmatched [regexp -all -line {not found|matches nothing|no such} $messages]
check [expr {$unmatched == 0}] "constraints that match nothing: $unmatched"
if {$unmatched} { puts [string trim $messages] }
source flow/rc.tcl
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set corner [expr {[string match *fast $name] ? "fast" : "slow"}]
        read_spef -corner $name $results/$stage/${design}_$corner.spef
    }
}

# Count an endpoint as unconstrained only if no mode times it: scan_en holds the scan data pins untimed in use, and
# shift mode times them.
set open {}
foreach mode $timing_modes {
    set_mode $mode
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set pins {}
    foreach line [split $text \n] { if {[regexp {^\s+(\S+)$} $line -> pin]} { lappend pins $pin } }
    puts "check_flow: $mode leaves [llength $pins] endpoints unconstrained"
    lappend open $pins
}
set_mode [lindex $timing_modes 0]
set never [lindex $open 0]
foreach pins [lrange $open 1 end] {
    set kept {}
    foreach pin $never { if {$pin in $pins} { lappend kept $pin } }
    set never $kept
}
check [expr {[llength $never] == 0}] "endpoints that no mode times: [llength $never] [lrange $never 0 4]"

# macros: inside the core, on the manufacturing grid, fixed, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        $x % $grid || $y % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad [$inst getName]
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend bad "[$inst getName] over [$other getName]"
        }
    }
    lappend macros $inst
}
check [expr {[llength $macros] && [llength $bad] == 0}] "[llength $macros] macros placed legally [lrange $bad 0 4]"
with_output_to_variable text { check_placement -verbose }
check [expr {![regexp {(?i)violat|error} $text]}] "cells placed legally"

# supplies: every supply pin on its net, and each net in one piece
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
check [expr {$loose == 0}] "supply pins on no net: $loose"
foreach net {VDD VSS} {
    check [expr {![catch {check_power_grid -net $net} result]}] "$net grid in one piece"
}

if {$stage ne "place"} {
    # wiring: every net with two or more pins has wire, and no router marker is left
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    check [expr {[llength $unrouted] == 0}] "unrouted nets: [llength $unrouted] [lrange $unrouted 0 4]"
    set report $results/$stage/drc.rpt
    set markers [expr {[file exists $report] ? [regexp -all -line {^\s*violation type} [read [open $report]]] : -1}]
    check [expr {$markers == 0}] "router violations in $report: $markers"
}

# Slack: a miss in a mode at a corner must be listed in signoff/pending, as jabbah_irc:slack:setup/MODE/CORNER.
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set pending {}
if {[file exists signoff/pending]} {
    foreach line [split [read [open signoff/pending]] \n] {
        if {[regexp {^(\S+)} $line -> key] && ![string match #* $key]} { lappend pending $key }
    }
}
foreach scene [get_scenes] {
    set name [get_name $scene]
    set mode [expr {[string match *_* $name] ? [lindex [split $name _] 0] : [lindex $timing_modes 0]}]
    set corner [dict get $corner_names [lindex [split $name _] end]]
    foreach {side kind} {max setup min hold} {
        set slack [worst_slack -$side -scene $name]
        set key $design:slack:$kind/$mode/$corner
        set listed 0
        foreach row $pending { if {[string match $row $key]} { set listed 1 } }
        check [expr {$slack >= 0 || $listed}] [format "%s slack %.3f ns in %s at %s%s" $kind $slack $mode $corner \
            [expr {$slack < 0 && $listed ? ", listed as pending" : ""}]]
    }
}

puts "check_flow: $failures failed"
exit [expr {$failures ? 1 : 0}]
