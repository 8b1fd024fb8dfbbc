# Branch buffers of the clk tree

# Size down the buffers between the H-tree taps and the clock gates, deepest first and smallest cell first. The
# tree builder drives these branches with buf_16 and buf_8 cells that toggle in every cycle, idle included, and
# after placement moved sinks across the centre lines in release 1.1 they drew 0.68 mW more than release 1.0's.
# A smaller cell is kept only while every gate and ungated sink stays within the bound of its arrival before, the
# skew over the sinks behind the gates stays under the cap (or under the skew before, where that is more), and no
# pin of the tree gets a slower slew than the tree's worst before. The trunk (clock_*) and hclk stay as they are.
# The bound is 0.09 ns. The gate split leaves the clk median about 0.04 ns earlier than release 1.2's at this stage
# even so, and the ungated tree drew 0.27 mW less than with 0.05 ns (run record "Clock tree with the fault mends").
set branch_bound 0.09
set branch_skew_cap 0.29
set branch_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block [ord::get_db_block]

# walk clk down to the gates
set branch_buffers {}
set branch_ends {}
set pending [list [list [get_full_name [get_nets -of_objects [get_ports clk]]] 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            lappend branch_buffers [list [get_full_name $cell] [expr {$level + 1}]]
            set output [get_pins -of_objects $cell -filter "direction==output"]
            lappend pending [list [get_full_name [get_nets -of_objects $output]] [expr {$level + 1}]]
        } else {
            lappend branch_ends $pin
        }
    }
}

# note each end's arrival and the spread of the sinks behind each gate
set branch_arrivals {}
set branch_offsets {}
foreach pin $branch_ends {
    set arrival [get_property $pin arrival_max_rise]
    lappend branch_arrivals $arrival
    set cell [get_cells -of_objects $pin]
    set low 0.0
    set high 0.0
    if {[string match sg13g2_*gcp_* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "CLK"} {
        set low 1e9
        set high -1e9
        set nets [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [get_pins -of_objects $net -filter "direction==input"] {
                set inner [get_cells -of_objects $load]
                if {[string match sg13g2_buf_* [get_property $inner ref_name]]} {
                    lappend nets [get_nets -of_objects [get_pins -of_objects $inner -filter "direction==output"]]
                    continue
                }
                set load_arrival [get_property $load arrival_max_rise]
                if {![string is double -strict $load_arrival] || abs($load_arrival) > 1e3} continue
                set low [expr {min($low, $load_arrival - $arrival)}]
                set high [expr {max($high, $load_arrival - $arrival)}]
            }
        }
        if {$low > $high} { set low 0.0; set high 0.0 }
    }
    lappend branch_offsets [list $low $high]
}
set branch_pins [concat $branch_ends [get_pins -of_objects [get_cells [lmap item $branch_buffers { lindex $item 0 }]]]]
set branch_slew 0.0
foreach pin $branch_pins {
    set branch_slew [expr {max($branch_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc branch_spread {} {
    set earliest 1e9
    set latest -1e9
    foreach pin $::branch_ends offset $::branch_offsets {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival + [lindex $offset 0])}]
        set latest [expr {max($latest, $arrival + [lindex $offset 1])}]
    }
    expr {$latest - $earliest}
}

proc branch_holds {} {
    foreach pin $::branch_ends before $::branch_arrivals {
        if {abs([get_property $pin arrival_max_rise] - $before) > $::branch_bound} { return 0 }
    }
    if {[branch_spread] > $::branch_spread_cap} { return 0 }
    foreach pin $::branch_pins {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::branch_slew} { return 0 }
    }
    return 1
}
set spread_before [branch_spread]
set branch_spread_cap [expr {max($branch_skew_cap, $spread_before)}]

# size down, deepest first
set branch_changes {}
foreach item [lsort -integer -decreasing -index 1 $branch_buffers] {
    set inst [$block findInst [lindex $item 0]]
    if {[$inst isDoNotTouch] || [string match clock_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    foreach smaller [lrange $branch_sizes 0 [expr {[lsearch $branch_sizes $master] - 1}]] {
        replace_cell $inst $smaller
        if {[branch_holds]} {
            dict incr branch_changes "$master to $smaller"
            break
        }
        replace_cell $inst $master
    }
}
puts [format "clock: %d branch buffers above the gates, %d ends; sinks' spread %.3f ns before, %.3f ns after" \
    [llength $branch_buffers] [llength $branch_ends] $spread_before [branch_spread]]
dict for {change count} $branch_changes { puts "clock: $count branch buffers $change" }
