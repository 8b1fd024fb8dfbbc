# Nets kept clear of metal fill

source flow/settings.tcl
set_thread_count 4

set stage $::env(FILL_NETS_STAGE)
set out $::env(FILL_NETS_OUT)

# Time the functional mode at the slow corner alone, where setup is tight, on sign-off's extraction without fill
# scaled to that corner. The stage's own extraction reads some long wires lighter, and on release 1.1's routed layout
# it put the path that the fill then broke 2 ps outside the window below.
source flow/views.tcl
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $srams { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
read_db $results/$stage/$design.odb
read_spef $::env(FILL_NETS_SPEF)
set clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Walk back from every clock pin of a register, latch or SRAM through buffers, inverters and clock gates to the port,
# so that the tree above each clock gate and the gated branches below it are both listed.
set clock_nets {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL"} { error "fill_nets: no pin [get_full_name $pin] in the layout" }
        set net [$iterm getNet]
        while {$net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
            dict set clock_nets [$net getName] $net
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set net [[$inst findITerm A] getNet]
            } elseif {[string match *lgcp* $master]} {
                set net [[$inst findITerm CLK] getNet]
            } else {
                break
            }
        }
    }
}
puts "fill_nets: [dict size $clock_nets] clock nets"

# Take the nets of every setup path within 0.3 ns of the worst one. On release 1.1's routed layout a trial fill that
# listed no path took at least 0.2 ns from the u_queue paths, so a narrower window would let such a path overtake.
set worst [worst_slack -max]
set window 0.3
set path_nets {}
set ends 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$worst + $window}]] {
    incr ends
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set name [get_full_name $net]
        if {[dict exists $clock_nets $name]} continue
        set db_net [$block findNet $name]
        if {$db_net ne "NULL"} { dict set path_nets $name $db_net }
    }
}
puts [format "fill_nets: worst setup %.3f ns, %d ends within %.2f ns, %d nets on their paths" \
    $worst $ends $window [dict size $path_nets]]

# Write the wire segments of both sets, in um. Clock nets with more than 1000 um of wire (the trunk, arms, taps and
# the top of each gated tree) are marked as trunk, because every sink below them sees their load.
set units [expr {double([$block getDbUnitsPerMicron])}]
set trunk_length 1000.0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set rows {}
set trunks 0
foreach {kind nets} [list clock $clock_nets path $path_nets] {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set segments {}
        set length 0.0
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} continue
            set box [list [expr {[$shape xMin] / $units}] [expr {[$shape yMin] / $units}] \
                [expr {[$shape xMax] / $units}] [expr {[$shape yMax] / $units}]]
            lassign $box x0 y0 x1 y1
            set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
            lappend segments [list [[$shape getTechLayer] getName] {*}$box]
        }
        set label $kind
        if {$kind eq "clock" && $length > $trunk_length} {
            set label trunk
            incr trunks
        }
        foreach segment $segments { lappend rows [join [list $label {*}$segment $name] \t] }
    }
}
set file [open $out w]
puts $file [join $rows \n]
close $file
puts "fill_nets: $trunks clock nets with more than $trunk_length um of wire"
puts "fill_nets: wrote [llength $rows] segments to $out"
