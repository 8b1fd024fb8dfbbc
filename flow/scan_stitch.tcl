# Scan chain stitching by location and clock

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_twins]
if {![info exists port_buffers]} { set port_buffers {} }

# Return the clock port behind a clock net, through buffers, inverters and clock gates.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm; break } }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# gather the scan flops at their places, by clock port
set domains {}
set ports {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [[$inst findITerm CLK] getNet]
    if {![dict exists $ports [$clock getName]]} { dict set ports [$clock getName] [clock_port $clock] }
    set port [dict get $ports [$clock getName]]
    if {$port ni $scan_clock_order} { error "scan: [$inst getName] is clocked from '$port', not from $scan_clock_order" }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}
lassign $scan_clock_order main other
set main_flops [lsort -integer -index 1 [dict get $domains $main]]
set other_flops [expr {[dict exists $domains $other] ? [dict get $domains $other] : {}}]
set count [expr {[llength $main_flops] + [llength $other_flops]}]
if {$count < $scan_chains} { error "scan: only $count scan flops for $scan_chains chains" }
puts "scan: $count scan flops, [llength $main_flops] on $main and [llength $other_flops] on $other"
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend sizes [expr {($chain + 1) * $count / $scan_chains - $chain * $count / $scan_chains}]
}
if {[llength $other_flops] > [tcl::mathfunc::min {*}$sizes]} {
    error "scan: [llength $other_flops] $other flops do not fit one chain of [tcl::mathfunc::min {*}$sizes]"
}

# Give every flop of the second clock to one chain, in one run amid its flops of the first clock, so that the
# chain crosses between the clocks twice and the others never. Its scan_in and scan_out then stay on the first
# clock, as every other chain's. Take the chain whose strip lies nearest the median x of those flops.
proc strip_counts {sizes mixed others} {
    set counts {}
    set chain 0
    foreach size $sizes {
        lappend counts [expr {$chain == $mixed ? $size - $others : $size}]
        incr chain
    }
    return $counts
}
set mixed -1
if {[llength $other_flops]} {
    set middle [lindex [lsort -integer [lmap flop $other_flops { lindex $flop 1 }]] [expr {[llength $other_flops] / 2}]]
    set nearest {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set counts [strip_counts $sizes $chain [llength $other_flops]]
        set first [tcl::mathop::+ 0 {*}[lrange $counts 0 [expr {$chain - 1}]]]
        set low [lindex $main_flops $first 1]
        set high [lindex $main_flops [expr {$first + [lindex $counts $chain] - 1}] 1]
        set distance [expr {$middle < $low ? $low - $middle : $middle > $high ? $middle - $high : 0}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set mixed $chain
        }
    }
}
set counts [strip_counts $sizes $mixed [llength $other_flops]]

# Order flops across bands of 40 um, climbing or descending, so that neighbours in the chain stay close.
set band [expr {int(40 * [$block getDbUnitsPerMicron])}]
proc snake {flops band side} {
    set rows {}
    foreach flop $flops { dict lappend rows [expr {[lindex $flop 2] / $band}] $flop }
    set keys [lsort -integer [dict keys $rows]]
    if {$side eq "down"} { set keys [lreverse $keys] }
    set order {}
    set turn 0
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {$turn % 2} { set row [lreverse $row] }
        lappend order {*}$row
        incr turn
    }
    return $order
}

# Cut the die into as many upright strips as chains.
# Each chain climbs the left half of its strip and comes back down the right half, so that it starts and ends near
# the south edge. The mixed chain passes through the flops of the second clock at the top of its climb.
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $main_flops $first [expr {$first + [lindex $counts $chain] - 1}]]
    incr first [lindex $counts $chain]
    set half [expr {[llength $strip] / 2}]
    set between [expr {$chain == $mixed ? [snake $other_flops $band down] : {}}]
    lappend chains [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band up] $between \
        [snake [lrange $strip $half end] $band down]]
}

# Return the net on a pin, made if the pin has none.
proc net_on {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove a net that nothing reads, with its drivers and whatever then goes unread before them.
proc drop_unread {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { drop_unread $input }
}

# link each chain from scan_in to scan_out
set buffer [$db findMaster sg13g2_buf_2]
set chain 0
foreach order $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    if {[dict exists $port_buffers "scan_in\[$chain\]"]} {
        set net [[[dict get $port_buffers "scan_in\[$chain\]"] findITerm X] getNet]
    }
    set previous ""
    set crossing 0
    foreach flop $order {
        set inst [lindex $flop 0]
        set clock [[$inst findITerm CLK] getNet]

        # Pass a link from one clock to the other through a latch that is open while the launching clock is low.
        # It holds the bit through that clock's high phase, so either clock pin can lead the other by up to half
        # a period without the bit running through two flops in one shift.
        if {$previous ne "" && [dict get $ports [$previous_clock getName]] ne [dict get $ports [$clock getName]]} {
            set name scan_lockup_${chain}_$crossing
            set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_latch] $name]
            set tie [odb::dbInst_create $block [$db findMaster $scan_lockup_tie] scan_lockup_tie_${chain}_$crossing]
            set high [odb::dbNet_create $block scan_lockup_high_${chain}_$crossing]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect $previous_clock
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block scan_lockup_q_${chain}_$crossing]
            [$latch findITerm Q] connect $net

            # start both on the launching flop
            lassign [$previous getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            puts "scan: chain $chain crosses from [dict get $ports [$previous_clock getName]] to\
                [dict get $ports [$clock getName]] through $name, after [$previous getName]"
            incr crossing
        }

        [$inst findITerm SCD] connect $net
        set net [net_on [$inst findITerm Q] "scan_link_[$inst getId]"]
        set previous $inst
        set previous_clock $clock
    }

    # Hang the last flop on the port buffer at the pin. The RTL ties the port low, and that tie goes with its net
    # once nothing else reads it.
    # The buffer is dont_touch from its placement on, so it is released for the rewiring alone.
    if {[dict exists $port_buffers "scan_out\[$chain\]"]} {
        set driver [dict get $port_buffers "scan_out\[$chain\]"]
        set input [$driver findITerm A]
        set old [$input getNet]
        $driver setDoNotTouch 0
        $input disconnect
        if {$old ne "NULL"} { drop_unread $old }
        $input connect $net
        $driver setDoNotTouch 1
        puts "scan: chain $chain holds [llength $order] flops"
        incr chain
        continue
    }

    # Drive the output through a buffer of its own, so that the port's load stays off the functional net of the last flop.
    # The RTL ties the port low, and that tie goes with its net once nothing else reads it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        drop_unread $old
    }
    set name "scan_out\[$chain\]"
    if {[$block findNet $name] ne "NULL"} { set name "scan_out_$chain" }
    set out [odb::dbNet_create $block $name]
    $port connect $out
    set last [lindex $order end 0]
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $out
    lassign [$last getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts "scan: chain $chain holds [llength $order] flops"
    incr chain
}
