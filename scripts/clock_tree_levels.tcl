# Clock tree levels
#
# $(LAYOUT) scripts/clock_tree_levels.tcl, with CHECK_DEF naming a DEF from the clock tree stage on, CHECK_CLOCK the
# clock port (default hclk), CHECK_CORNER slow, typical or fast (default slow) and CHECK_SPEF for a routed DEF.

source flow/settings.tcl
set_thread_count 4
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set clock_port [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "hclk"}]
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} { error "clock_tree_levels: no corner $corner" }
lassign [dict get $libraries $corner] stdcell sram_corner

# read the layout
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
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set port [$block findBTerm $clock_port]
if {$port eq "NULL"} { error "clock_tree_levels: no port $clock_port" }
puts "clock tree levels: $clock_port in $::env(CHECK_DEF) at the $corner corner"

# Return the late rise arrival at a pin, or fail.
proc arrival_at {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { error "clock_tree_levels: $name has no arrival" }
    return $arrival
}

# walk the tree, one line per buffer and clock gate
puts [format "%-5s %-15s %-42s %15s %7s %7s %6s %4s" level cell instance "location (um)" in out slew fan]
set pending [list [list [$port getNet] 0]]
set sinks {}
set other_loads 0
while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_*gcp_* $master]} {
            if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
                lappend sinks [list [arrival_at $input] [expr {$level + 1}]]
            } else {
                incr other_loads
            }
            continue
        }
        set output NULL
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set output $term }
        }
        if {$output eq "NULL"} { error "clock_tree_levels: [$inst getName] drives nothing" }
        set loads 0
        foreach load [[$output getNet] getITerms] { if {[$load isInputSignal]} { incr loads } }
        lassign [$inst getLocation] x y
        puts [format "%-5d %-15s %-42s %7.1f %7.1f %7.3f %7.3f %6.3f %4d" [expr {$level + 1}] $master [$inst getName] \
            [expr {$x / $micron}] [expr {$y / $micron}] [arrival_at $input] \
            [arrival_at "[$inst getName]/[[$output getMTerm] getName]"] [get_property [get_pins $input] slew_max] $loads]
        lappend pending [list [$output getNet] [expr {$level + 1}]]
    }
}

# sum up the sinks
if {![llength $sinks]} { error "clock_tree_levels: $clock_port reaches no sink" }
set arrivals [lsort -real [lmap sink $sinks { lindex $sink 0 }]]
set count [llength $arrivals]
set depths {}
foreach sink [lsort -integer -index 1 $sinks] { dict incr depths [lindex $sink 1] }
puts [format "%s: %d sinks, late arrival %.3f to %.3f ns, median %.3f ns, sinks by depth {%s}, %d other loads" \
    $clock_port $count [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 2}]] $depths $other_loads]
