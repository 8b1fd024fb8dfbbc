# Clock gate probe: the tree behind each clock gate, built alone

# Build the trees behind the clock gates on the placed layout exactly as flow/cts.tcl does, without splitting any
# gate, and write each gate's tree delay (its output to its latest register, slow corner, wires estimated from
# placement) with its registers' spread to $results/cts/gate_trees.tsv. flow/clock_gate_split.tcl reads it and
# splits only the gates whose tree is longer than clock_gate_tree_bound. Nothing of this session is kept.

source flow/settings.tcl
set_thread_count $threads

source flow/corners.tcl
read_db $results/place/$design.odb
read_sdc constraints/func.sdc
source flow/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [string map {: -} $clock_trunk_layers]
set_dont_use $dont_use
file mkdir $results/cts

# each gate's registers before any tree: their count and half-perimeter spread
set probe_block [ord::get_db_block]
set probe_units [$probe_block getDbUnitsPerMicron]
set probe_spread {}
foreach inst [$probe_block getInsts] {
    if {![string match sg13g2_*lgcp_1 [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $probe_units}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $probe_units}]
    }
    if {![llength $xs]} continue
    dict set probe_spread [$inst getName] [list [llength $xs] \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# the trunk, which moves each gate to the middle of its registers, and the gated trees as flow/cts.tcl builds them
source flow/clock_trunk.tcl
set_max_fanout $clock_max_fanout [current_design]
dict for {depth nets} $gated_levels {
    clock_tree_synthesis -clk_nets $nets -buf_list $clock_leaf_buffers -no_inverters \
        -sink_clustering_size $clock_max_fanout -max_skew $clock_max_skew
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each gate's tree delay: from its output to the latest register or SRAM clock pin behind it, through buffers.
# The gate's own delay is left out, because the taps have no tree yet and drive the gates' clock pins with slow edges.
# Gates below another gate count their own tree only.
set rows {}
dict for {name spread} $probe_spread {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        puts "FAIL: clock gate probe: $name is not in the timing graph"
        exit 1
    }
    set start [get_property [get_pins -of_objects $cell -filter "direction==output"] arrival_max_rise]
    set latest ""
    set nets [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach load [get_pins -of_objects $net -filter "direction==input"] {
                set inner [get_cells -of_objects $load]
                if {[string match sg13g2_buf_* [get_property $inner ref_name]]} {
                    lappend next [get_nets -of_objects [get_pins -of_objects $inner -filter "direction==output"]]
                    continue
                }
                set arrival [get_property $load arrival_max_rise]
                if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
                set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
            }
        }
        set nets $next
    }
    if {$latest eq "" || ![string is double -strict $start] || abs($start) > 1e3} {
        puts "FAIL: clock gate probe: no timed clock pin behind $name"
        exit 1
    }
    lappend rows [list $name {*}$spread [expr {$latest - $start}]]
}

set out [open $results/cts/gate_trees.tsv w]
puts $out "# gate\tregisters\tspread_um\ttree_ns (written by flow/clock_gate_probe.tcl)"
foreach row [lsort -real -decreasing -index 3 $rows] {
    lassign $row name count spread tree
    puts $out [format "%s\t%d\t%.1f\t%.4f" $name $count $spread $tree]
}
close $out
set trees [lsort -real [lmap row $rows { lindex $row 3 }]]
set longer 0
foreach tree $trees { if {$tree > $clock_gate_tree_bound} { incr longer } }
puts [format "clock gate probe: %d gates, trees %.3f (median) to %.3f ns, %d longer than %.2f ns" [llength $rows] \
    [lindex $trees [expr {[llength $trees] / 2}]] [lindex $trees end] $longer $clock_gate_tree_bound]
