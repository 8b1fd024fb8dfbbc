# Clock tree report
#
# $(LAYOUT) scripts/clock_tree_report.tcl, with CHECK_DEF naming a DEF from the clock tree stage on, CHECK_CORNER
# (slow, typical or fast; default slow) and CHECK_SPEF for a routed DEF. It exits 1 on any failure.

source flow/settings.tcl
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] stdcell sram_corner
source flow/views.tcl
read_liberty $platform/lib/$stdcell.lib
foreach macro $srams { read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib }
read_def $::env(CHECK_DEF)
set clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [string map {: -} $clock_trunk_layers]
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
puts "clock tree: $::env(CHECK_DEF) at the $corner corner"

set failures 0
proc check {ok what} {
    global failures
    puts "[expr {$ok ? {PASS} : {FAIL}}]: $what"
    if {!$ok} { incr failures }
}

# Return the clock pins of the flops and SRAMs that a clock reaches, and the SRAMs among them; clock gates are no sinks.
proc sinks_of {clock} {
    set block [ord::get_db_block]
    set pins {}
    set macros {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        lappend pins $pin
        if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} { lappend macros $pin }
    }
    list $pins $macros
}

# insertion delay and skew at the slow corner, late edges with their derates
if {$corner eq "slow"} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set late {}
        lassign [sinks_of $clock] pins macro_pins
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
                check 0 "$name reaches [get_full_name $pin] with no arrival"
                continue
            }
            lappend late [list $arrival [get_full_name $pin]]
        }
        if {![llength $late]} { check 0 "$name reaches no sink"; continue }
        set late [lsort -real -index 0 $late]
        lassign [lindex $late 0] earliest earliest_pin
        lassign [lindex $late end] latest latest_pin
        puts [format "%s: %d sinks, %d of them SRAM clock pins, earliest %.3f ns at %s, latest %.3f ns at %s" \
            $name [llength $late] [llength $macro_pins] $earliest $earliest_pin $latest $latest_pin]
        set count [llength $late]
        puts [format "%s: latency at 1%%, 50%% and 99%% of the sinks %.3f, %.3f, %.3f ns" $name \
            [lindex $late [expr {$count / 100}] 0] [lindex $late [expr {$count / 2}] 0] [lindex $late [expr {$count * 99 / 100}] 0]]
        foreach pair [lrange $late 0 4] { puts [format "  early %.3f %s" {*}$pair] }
        check [expr {$latest <= $insertion_limit}] [format "%s insertion delay %.3f ns, at most %.1f" $name $latest $insertion_limit]
        check [expr {$latest - $earliest <= $skew_limit}] [format "%s skew %.3f ns, at most %.1f" $name [expr {$latest - $earliest}] $skew_limit]
    }
}

# every clock net within the fanout limit, every SRAM clock pin on a leaf that clocks registers too
set block [ord::get_db_block]
set over {}
set lone {}
foreach net [$block getNets] {
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK GCLK}} { set clock 1 }
    }
    if {!$clock} continue
    set loads 0
    set registers 0
    set macro_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            incr registers
        }
    }
    if {$loads > $clock_max_fanout} { lappend over "[$net getName] ($loads)" }
    if {[llength $macro_pins] && !$registers} { lappend lone {*}$macro_pins }
}
check [expr {[llength $over] == 0}] "clock nets with more than $clock_max_fanout loads: [llength $over] [lrange $over 0 4]"
check [expr {[llength $lone] == 0}] "SRAM clock pins on nets without registers: [llength $lone] [lrange $lone 0 4]"

# Hold the slew of every clock pin to the typical limit, and every pin of the clock network to the Liberty and SDC limits.
set worst 0.0
set worst_pin ""
foreach clock [all_clocks] {
    foreach pin [lindex [sinks_of $clock] 0] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
}
puts [format "clock pins: largest slew %.3f ns at %s" $worst $worst_pin]
if {$corner eq "typical"} {
    check [expr {$worst <= $clock_slew_limit_typical}] [format "clock pin slew %.3f ns, at most %.3f at the typical corner" $worst $clock_slew_limit_typical]
}
set violators [sta::max_slew_violation_count]
set clock_violators 0
if {$violators} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-} $line -> name] && ![catch {get_pins $name} pin] && [get_property $pin is_clock]} {
            incr clock_violators
        }
    }
}
check [expr {$clock_violators == 0}] "clock network pins over their slew limit: $clock_violators"

puts "clock_tree_report: $failures failed"
exit [expr {$failures ? 1 : 0}]
