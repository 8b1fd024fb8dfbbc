# Worst slack by capture clock
#
# $(LAYOUT) scripts/clock_slack.tcl, with CHECK_ODB naming a database from the clock tree stage on, CHECK_CLOCK the
# capture clock (default hclk) and, for a routed database, CHECK_SPEF its parasitics with %C for the corner.

source flow/settings.tcl
set_thread_count 4
set clock_name [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "hclk"}]

# read the layout in every mode at both corners
source flow/corners.tcl
read_db $::env(CHECK_ODB)
set clock_tree_built 1
source flow/modes.tcl
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [string map {: -} $clock_trunk_layers]
if {[info exists ::env(CHECK_SPEF)]} {
    foreach corner [dict keys $corner_libraries] {
        read_spef -corner $corner [string map [list %C $corner] $::env(CHECK_SPEF)]
    }
} else {
    estimate_parasitics -placement
}
puts "clock slack: paths to $clock_name in $::env(CHECK_ODB)"

# worst setup and hold of the paths that the clock captures, scene by scene
set failures 0
foreach scene [get_scenes] {
    set name [get_name $scene]
    set mode [lindex $timing_modes 0]
    foreach candidate $timing_modes {
        if {[string match ${candidate}_* $name]} { set mode $candidate }
    }
    set_mode $mode
    set clock [get_clocks -quiet $clock_name]
    if {![llength $clock]} { error "clock_slack: no clock $clock_name in mode $mode" }
    foreach {delay check} {max setup min hold} {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -to $clock -scenes $name -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set end [get_full_name [get_property $path endpoint]]
            }
        }
        if {$worst eq ""} { error "clock_slack: no $check path to $clock_name in $name" }
        if {$worst < 0} { incr failures }
        puts [format "%s %s %s: worst %.3f ns at %s" $clock_name $name $check $worst $end]
    }
}
set_mode [lindex $timing_modes 0]
puts "clock_slack: $failures negative"
exit [expr {$failures ? 1 : 0}]
