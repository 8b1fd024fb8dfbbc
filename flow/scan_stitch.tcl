# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_twins]
if {![info exists port_buffers]} { set port_buffers {} }

# gather the scan flops at their places
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $scan_chains} { error "scan: only $count scan flops for $scan_chains chains" }

# Cut the die into as many upright strips as chains, with equal flop counts.
# Each chain climbs the left half of its strip and comes back down the right half, so that it starts and ends near the south edge.
set flops [lsort -integer -index 1 $flops]
set band [expr {int(40 * [$block getDbUnitsPerMicron])}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach side {up down} part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
        # snake across bands of 40 um so that neighbours in the chain stay close
        set rows {}
        foreach flop $part { dict lappend rows [expr {[lindex $flop 2] / $band}] $flop }
        set keys [lsort -integer [dict keys $rows]]
        if {$side eq "down"} { set keys [lreverse $keys] }
        set turn 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {$turn % 2} { set row [lreverse $row] }
            lappend order {*}$row
            incr turn
        }
    }
    lappend chains $order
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
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $net
        set net [net_on [$inst findITerm Q] "scan_link_[$inst getId]"]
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
