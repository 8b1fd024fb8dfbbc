# hclk tree

# Build hclk from buf_8 and buf_16 alone. Most of its registers sit behind the snapshot gate, whose own tree takes
# about 0.69 ns at the slow corner, so the median is set by how early the root reaches that gate. Given buf_2 and
# buf_4 as well, the tree builder fed that gate through two single-load buffers once it lay some 300 um from the
# middle of hclk's other sinks, and padded every other branch to match (0.19 ns later on release 1.1's placement).
set hclk_tree_buffers {sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -clk_nets [$hclk_net getName] -buf_list $hclk_tree_buffers -no_inverters \
    -sink_clustering_size $clock_tap_leaf_size -max_skew $clock_max_skew

# Move the root buffer to the hclk pin and give it the largest size, so that the pin sees a short net rather than
# the wire to the middle of the registers. The parent's driver otherwise sees that wire as one lumped load, and its
# models of the hclk ports came out 8 to 14 ps late behind a real driver (run record "Hand-off wrapper timing").
# The tree builder can hang a clock gate on the pin itself beside the root buffer (the snapshot gate, on a trial
# layout of jabbah_irc_c8), so only a buffer counts as the root. Such a gate is found below with the others.
set hclk_port [$block findBTerm hclk]
set hclk_roots {}
foreach iterm [[$hclk_port getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { lappend hclk_roots [$iterm getInst] }
}
if {[llength $hclk_roots] != 1} { error "hclk tree: the hclk pin drives [llength $hclk_roots] buffers, not one root" }
set hclk_root [lindex $hclk_roots 0]
$hclk_root swapMaster [[ord::get_db] findMaster $hclk_root_buffer]
set pin_box [[lindex [$hclk_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set reach [expr {round($clock_pin_clearance * [$block getDbUnitsPerMicron])}]
set root_x [expr {min(max($pin_x, [$core xMin] + $reach), [$core xMax] - $reach)}]
set root_y [expr {min(max($pin_y, [$core yMin] + $reach), [$core yMax] - $reach)}]
$hclk_root setLocation $root_x $root_y
puts [format "hclk tree: root %s (%s) moved to (%.1f, %.1f)" [$hclk_root getName] $hclk_root_buffer \
    [expr {double($root_x) / [$block getDbUnitsPerMicron]}] [expr {double($root_y) / [$block getDbUnitsPerMicron]}]]

# Give the hclk clock gate with the most registers behind it a root buffer of its own at the pin. That gate is the
# snapshot gate, with 193 of hclk's 245 registers, so the median is how early it is reached. On placements after
# release 1.2's first build the tree builder fed it through one more buffer (the median came out 0.18 ns later than
# release 1.0's), and hung on the shared root beside three branches it still got a slow edge, 0.08 ns later. The
# other branches keep the root and the delay that the tree builder gave them.
proc hclk_registers_behind {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_*gcp_* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr count [hclk_registers_behind [$output getNet]] }
            }
        } else {
            incr count
        }
    }
    return $count
}
set hclk_root_net [[$hclk_root findITerm X] getNet]
set hclk_main_gate ""
set hclk_main_count 0
set pending [list [$hclk_port getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend pending [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_*gcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set count [hclk_registers_behind [[$inst findITerm GCLK] getNet]]
            if {$count > $hclk_main_count} {
                set hclk_main_gate $inst
                set hclk_main_count $count
            }
        }
    }
}
if {$hclk_main_gate eq ""} { error "hclk tree: no clock gate below the root" }
set gate_clock [$hclk_main_gate findITerm CLK]
set former [[$gate_clock getNet] getName]
set gate_root [odb::dbInst_create $block [[ord::get_db] findMaster $hclk_root_buffer] clkbuf_gate_root_hclk]
[$gate_root findITerm A] connect [$hclk_port getNet]
set gate_root_net [odb::dbNet_create $block clknet_gate_root_hclk]
$gate_root_net setSigType CLOCK
[$gate_root findITerm X] connect $gate_root_net
$gate_clock disconnect
$gate_clock connect $gate_root_net
# a buffer that drove the gate alone now drives nothing: take it out, and so on up the tree
set loose [$block findNet $former]
while {$loose ne "NULL" && $loose ne $hclk_root_net && [$loose getSigType] eq "CLOCK"} {
    set loads [lsearch -all -inline [lmap iterm [$loose getITerms] { $iterm isInputSignal }] 1]
    if {[llength $loads]} break
    set driver ""
    foreach iterm [$loose getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set upstream [[$driver findITerm A] getNet]
    puts "hclk tree: [$driver getName] drives nothing once the gate has moved, taken out"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $loose
    set loose $upstream
}
$gate_root setLocation [expr {$root_x + [[$hclk_root getMaster] getWidth]}] $root_y
$gate_root setPlacementStatus PLACED
puts "hclk tree: [$hclk_main_gate getName] ($hclk_main_count registers) moved from $former onto a root of its own, [$gate_root getName]"
