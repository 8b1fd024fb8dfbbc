# Clock gate split

# Split a clock gate whose own tree is long into gates that each drive one part of its registers, cut in halves
# along the longer side until each part spreads over at most clock_gate_span (half perimeter).
# The taps' trees balance every gate against the longest gated tree, so one long tree delays all of clk and pads
# the ungated tree, which runs in idle too. Only the clk gates whose tree, built alone by flow/clock_gate_probe.tcl,
# is longer than clock_gate_tree_bound are split, because each copy is one more sink of the ungated tree. Where the
# configuration sets clock_gate_halve, a gate over the bound but under the span is halved too.
# Each copy takes the same clock, enable and test enable, so the function is the gate's own.
proc sink_box {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc split_sinks {iterms span {levels -1}} {
    lassign [sink_box $iterms] x0 y0 x1 y1
    if {[llength $iterms] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $span || $levels == 0} { return [list $iterms] }
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set key [expr {$axis == 0 ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
        lappend keyed [list $key $iterm]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span [expr {$levels - 1}]] \
        [split_sinks [lrange $sorted $half end] $span [expr {$levels - 1}]]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set span [expr {round($clock_gate_span * $units)}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_1 [[$inst getMaster] getName]]} { lappend gates $inst }
}

# each gate's tree delay from the probe
set probe_file $results/cts/gate_trees.tsv
if {![file exists $probe_file]} {
    puts "FAIL: clock gate split: no probe of the gates' trees ($probe_file)"
    exit 1
}
set gate_trees {}
set handle [open $probe_file]
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] name count spread tree
    dict set gate_trees $name $tree
}
close $handle

# copy each gate with a long tree once per part beyond the first
set clk_port_net [[$block findBTerm clk] getNet]
set split_count 0
set copy_count 0
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $output]
    if {[llength $sinks] < 2} continue
    if {![dict exists $gate_trees [$gate getName]]} {
        puts "FAIL: clock gate split: [$gate getName] is not in $probe_file"
        exit 1
    }
    if {[dict get $gate_trees [$gate getName]] <= $clock_gate_tree_bound} continue

    # leave the hclk gates to flow/hclk_tree.tcl
    if {[[$gate findITerm CLK] getNet] ne $clk_port_net} continue
    set parts [split_sinks $sinks $span]
    if {[llength $parts] < 2} {
        if {!$clock_gate_halve} continue
        set parts [split_sinks $sinks 0 1]
    }
    incr split_count
    lassign [sink_box $sinks] x0 y0 x1 y1
    puts [format "clock gate split: %s, tree %.3f ns, %d sinks over %.0f x %.0f um, into %d" [$gate getName] \
        [dict get $gate_trees [$gate getName]] [llength $sinks] [expr {double($x1 - $x0) / $units}] \
        [expr {double($y1 - $y0) / $units}] [llength $parts]]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set name [$gate getName]_split$index
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            set source [[$gate findITerm $pin] getNet]
            if {$source ne "NULL"} { [$copy findITerm $pin] connect $source }
        }
        set copy_net [odb::dbNet_create $block ${name}_gclk]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $copy_net
        }
        lassign [sink_box $part] px0 py0 px1 py1
        $copy setLocation [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]
        $copy setPlacementStatus PLACED
        incr copy_count
    }
}
puts "clock gate split: $split_count gates with trees over $clock_gate_tree_bound ns, $copy_count copies added"

# put the copies on legal sites before the trunk takes its sinks
if {$copy_count > 0} { detailed_placement }
