# Branch buffers of the gated trees

# Size down the buffers between each clk gate and its leaves, deepest first and smallest cell first. The tree builder
# drives them with buf_16 cells, which toggle whenever the gate is open. A smaller cell is kept only while every
# sink of that gate arrives within clock_leaf_trim_bound of its arrival before, and no pin of the gate's tree gets a
# slew slower than clock_leaf_trim_slew or, where that is more, the tree's slowest before.
set block [ord::get_db_block]
set gated_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set gated_changes {}
set gated_count 0
foreach gate_pin $branch_ends {
    set gate [get_cells -of_objects $gate_pin]
    if {![string match sg13g2_*gcp_* [get_property $gate ref_name]] || [get_property $gate_pin lib_pin_name] ne "CLK"} continue

    # walk the gate's tree, noting each buffer's level and whether it drives buffers
    set tree_buffers {}
    set tree_sinks {}
    set tree_pins {}
    set nets [list [list [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]] 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net level
        set nets [lrange $nets 1 end]
        set drives_buffers 0
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            lappend tree_pins $load
            set inner [get_cells -of_objects $load]
            if {[string match sg13g2_buf_* [get_property $inner ref_name]]} {
                set output [get_pins -of_objects $inner -filter "direction==output"]
                lappend tree_pins $output
                lappend nets [list [get_nets -of_objects $output] [expr {$level + 1}]]
                lappend tree_buffers [list [get_full_name $inner] [expr {$level + 1}] $output]
            } else {
                lappend tree_sinks $load
            }
        }
    }
    set branches {}
    foreach item $tree_buffers {
        set output [lindex $item 2]
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
            if {[string match sg13g2_buf_* [get_property [get_cells -of_objects $load] ref_name]]} {
                lappend branches [lrange $item 0 1]
                break
            }
        }
    }
    if {![llength $branches]} continue

    # note the sinks' arrivals and the tree's slowest slew
    set before {}
    foreach pin $tree_sinks { lappend before [get_property $pin arrival_max_rise] }
    set slew_cap $clock_leaf_trim_slew
    foreach pin $tree_pins { set slew_cap [expr {max($slew_cap, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] }

    foreach item [lsort -integer -decreasing -index 1 $branches] {
        set inst [$block findInst [lindex $item 0]]
        if {[$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        incr gated_count
        foreach smaller [lrange $gated_sizes 0 [expr {[lsearch $gated_sizes $master] - 1}]] {
            replace_cell $inst $smaller
            set holds 1
            foreach pin $tree_sinks arrival $before {
                if {abs([get_property $pin arrival_max_rise] - $arrival) > $clock_leaf_trim_bound} { set holds 0; break }
            }
            if {$holds} {
                foreach pin $tree_pins {
                    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_cap} { set holds 0; break }
                }
            }
            if {$holds} {
                dict incr gated_changes "$master to $smaller"
                break
            }
            replace_cell $inst $master
        }
    }
}
puts "clock: $gated_count branch buffers below the gates"
dict for {change count} $gated_changes { puts "clock: $count branch buffers below the gates $change" }
