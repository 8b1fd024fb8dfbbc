# Leaf buffers of clk sized to their load

# After flow/clock_leaves.tcl every leaf that drives only flops is a buf_8, though it drives eight flops or fewer.
# Their internal power was the largest share of the clock's at full load in release 1.2 (about 7.8 of 27.6 mW at the
# slow corner), and a buf_4 draws about half of it. Resized all together, in release 1.0, the leaves slowed by
# different amounts and the sinks' arrivals spread from 0.45 to 0.88 ns. So each leaf is tried one at a time and a
# smaller cell is kept only while its own sinks (1) arrive at most clock_leaf_trim_bound later than before, so that
# neighbouring leaves stay close, (2) arrive no later than the latest clk flop did before the trim, so that the
# spread of the tree does not grow, and (3) see a slew no slower than clock_leaf_trim_slew, or than the slowest flop
# clock pin of clk before where that is slower.
# Leaves with an SRAM clock pin and the hclk tree stay as they are (flow/clock_leaves.tcl).
set block [ord::get_db_block]

# candidate leaves: clk leaf buffers of the trimmed size that drive flops only
set trim_leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $clock_leaf_to} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [dict exists $hclk_nets [$net getName]]} continue
    set flops_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![string match sg13g2_*dfrbp* [[[$iterm getInst] getMaster] getName]]} { set flops_only 0; break }
    }
    if {!$flops_only} continue
    lappend trim_leaves [list [$inst getName] [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]]
}

# the latest arrival and the slowest slew over every flop clock pin behind these leaves
proc leaf_figures {pins} {
    set latest -1e9
    set slew 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    list $latest $slew
}
set trim_latest -1e9
set trim_slew $clock_leaf_trim_slew
set trim_before {}
foreach leaf $trim_leaves {
    lassign [leaf_figures [lindex $leaf 1]] latest slew
    lappend trim_before $latest
    set trim_latest [expr {max($trim_latest, $latest)}]
    set trim_slew [expr {max($trim_slew, $slew)}]
}
puts [format "clock: %d flop-only clk leaves, latest sink %.3f ns, slowest sink slew %.3f ns before the trim" \
    [llength $trim_leaves] $trim_latest $trim_slew]

# try the smaller cells, one leaf at a time
set trim_sizes [lrange $clock_leaf_buffers 0 [expr {[lsearch $clock_leaf_buffers $clock_leaf_to] - 1}]]
set trim_changes {}
set trim_moves {}
set trim_refused {}
foreach leaf $trim_leaves before $trim_before {
    lassign $leaf name pins
    set inst [$block findInst $name]
    set kept ""
    foreach smaller [lreverse $trim_sizes] {
        replace_cell $inst $smaller
        lassign [leaf_figures $pins] latest slew
        set move [expr {$latest - $before}]
        if {$move <= $clock_leaf_trim_bound && $latest <= $trim_latest && $slew <= $trim_slew} {
            set kept $smaller
            set kept_move $move
            continue
        }
        dict incr trim_refused [expr {$move > $clock_leaf_trim_bound ? "move" : $latest > $trim_latest ? "latest" : "slew"}]
        break
    }
    if {$kept eq ""} {
        replace_cell $inst $clock_leaf_to
        continue
    }
    if {[[$inst getMaster] getName] ne $kept} { replace_cell $inst $kept }
    dict incr trim_changes "$clock_leaf_to to $kept"
    lappend trim_moves $kept_move
}
dict for {change count} $trim_changes { puts "clock: $count leaf buffers $change" }
dict for {reason count} $trim_refused { puts "clock: $count trials refused on $reason" }
if {[llength $trim_moves]} {
    set sorted [lsort -real $trim_moves]
    set count [llength $sorted]
    puts [format "clock: trimmed leaves' sinks later by %.3f (least), %.3f (median), %.3f (90%%), %.3f ns (most)" \
        [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end]]
}
set trim_pins {}
foreach leaf $trim_leaves { lappend trim_pins {*}[lindex $leaf 1] }
lassign [leaf_figures $trim_pins] latest slew
puts [format "clock: after the trim, latest sink %.3f ns, slowest sink slew %.3f ns" $latest $slew]
