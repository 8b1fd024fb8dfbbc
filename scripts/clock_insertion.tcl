# Clock insertion delay
#
# $(LAYOUT) scripts/clock_insertion.tcl, with CHECK_DEF naming a routed DEF, CHECK_SPEF its parasitics at the
# corner, CHECK_CORNER slow or fast, and CHECK_OUT the table to write (clock, corner, sinks, least, median, most).

source flow/settings.tcl
set_thread_count 4
set corner $::env(CHECK_CORNER)
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} { error "clock_insertion: no corner $corner" }
lassign [dict get $libraries $corner] stdcell sram_corner

# read the layout with its extracted wires and the functional constraints
source flow/views.tcl
read_liberty $platform/lib/$stdcell.lib
foreach macro $srams { read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib }
read_def $::env(CHECK_DEF)
set clock_tree_built 1
# Leave the ports undriven, as the timing views and the integration notes do, because the parent drives them.
set port_drivers 0
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
puts "clock insertion: $::env(CHECK_DEF) with $::env(CHECK_SPEF) at the $corner corner"

# late arrival at every register and SRAM clock pin, with the derates
set rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} { error "clock_insertion: [get_full_name $pin] has no arrival of $name" }
        lappend late $arrival
    }
    if {![llength $late]} { error "clock_insertion: $name reaches no sink" }
    set late [lsort -real $late]
    set row [list $name $corner [llength $late] [lindex $late 0] [lindex $late [expr {[llength $late] / 2}]] [lindex $late end]]
    puts [format "%s at the %s corner: %d sinks, late arrival %.3f to %.3f ns, median %.3f ns" \
        $name $corner [lindex $row 2] [lindex $row 3] [lindex $row 5] [lindex $row 4]]
    lappend rows $row
}

# write the table
file mkdir [file dirname $::env(CHECK_OUT)]
set out [open $::env(CHECK_OUT) w]
foreach row $rows { puts $out [join [list {*}[lrange $row 0 2] {*}[lmap value [lrange $row 3 end] { format %.4f $value }]] \t] }
close $out
puts "clock insertion: [llength $rows] clocks written to $::env(CHECK_OUT)"
