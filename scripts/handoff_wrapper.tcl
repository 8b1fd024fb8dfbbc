# Port timing in the hand-off wrapper

source flow/settings.tcl
set_thread_count 4
set side $::env(WRAPPER_SIDE)
set mode $::env(WRAPPER_MODE)
set corner $::env(WRAPPER_CORNER)
set views $::env(WRAPPER_VIEWS)
set wrapper $::env(WRAPPER_NETLIST)
set liberty $::env(WRAPPER_LIBERTY)
set slew $::env(WRAPPER_SLEW)
set out $::env(WRAPPER_OUT)
set wrapper_wires [file rootname $wrapper].spef
file mkdir [file dirname $out]

set failures 0
proc check {ok what} {
    global failures
    puts "[expr {$ok ? {PASS} : {FAIL}}]: $what"
    if {!$ok} { incr failures }
}

proc complaints {text} {
    lmap line [split $text \n] { if {![regexp {WARNING|ERROR|Error} $line]} continue; set line }
}

foreach file [list $wrapper $wrapper_wires $liberty $views/$design.v $views/${design}_$corner.spef $views/$design.lef] {
    if {![file readable $file]} {
        puts "FAIL: missing $file"
        exit 1
    }
}

# libraries of the corner, with the drivers' cells on both sides
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] stdcell sram_corner
source flow/views.tcl
read_liberty $platform/lib/$stdcell.lib

# link the wrapper around the block's netlist or around its model
if {$side eq "block"} {
    foreach macro $srams { read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib }
    read_verilog $views/$design.v
} else {
    read_lef $views/$design.lef
    read_liberty $liberty
}
with_output_to_variable said {
    read_verilog $wrapper
    link_design -hier ${design}_wrapper
}
check [expr {![llength [complaints $said]]}] "wrapper links to the $side without warnings [lrange [complaints $said] 0 4]"
puts "wrapper: $side, $mode mode, $corner corner"

# parasitics of the block and of the wrapper
if {$side eq "block"} {
    read_spef -path block $views/${design}_$corner.spef
}

# Read the wrapper's own wires on both sides. They join each port net of the block's parasitics to its driver or port
# outside. Without them the timer lumps the block's port nets (246 on release 1.1's layout) and drops their wire delay.
read_spef $wrapper_wires

# The wrapper's drivers and the block's port nets must all be annotated. Unused SRAM outputs drive nets of their own
# pin alone, and the spare cells' outputs are left open.
with_output_to_variable said { report_parasitic_annotation -report_unannotated }
set missing {}
set dangling 0
set open 0
foreach line [split $said \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[string match block/spare_* $name]} { incr open; continue }
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [llength [get_pins -of_objects [get_nets -of_objects $pin]]] == 1} { incr dangling; continue }
    lappend missing $name
}
check [expr {![llength $missing]}] "parasitics on every driver with a load ($dangling drivers of dangling nets, $open open outputs of spare cells) [lrange $missing 0 4]"

# the mode's own constraints at the wrapper's ports, whose names are the block's
set port_drivers 0
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_input_transition $slew [all_inputs]

# ports that each mode budgets, as the hand-off read-back compares them
set interfaces [dict get {
    func {
        clk {tone_* mod_* llr_ready llr_valid llr_channel[*] llr_last llr_scheme[*] llr_symbol[*] llr_data[*]}
        hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp}
    }
    shift {
        clk {rst_n scan_in[*] tone_* mod_* llr_ready scan_out[*] llr_valid llr_channel[*] llr_last llr_scheme[*]
            llr_symbol[*] llr_data[*]}
        hclk {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp}
    }
} $mode]

# Count every port from its clock's edge at the wrapper's clock port, without uncertainty.
set_clock_uncertainty 0 [all_clocks]
set rows {}
dict for {clock patterns} $interfaces {
    set period [get_property [get_clocks $clock] period]
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
        set name [get_full_name $port]
        set driver [get_pins -quiet drive_[string map {[ _ ] {}} $name]/X]
        set slew [get_property [expr {[llength $driver] ? $driver : $port}] slew_max]
        set late [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max]
        set early [find_timing_paths -from $port -to [get_clocks $clock] -path_delay min]
        lappend rows [list $name setup $clock [expr {[llength $late] ? $period - [get_property [lindex $late 0] slack] : "none"}] \
            $slew [expr {[llength $driver] ? [get_property $driver arrival_max] : "none"}]]
        lappend rows [list $name hold $clock [expr {[llength $early] ? -[get_property [lindex $early 0] slack] : "none"}] \
            $slew [expr {[llength $driver] ? [get_property $driver arrival_min] : "none"}]]
    }
    foreach port $outputs {
        set name [get_full_name $port]
        set slew [get_property $port slew_max]
        set late [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max]
        set early [find_timing_paths -from [get_clocks $clock] -to $port -path_delay min]
        lappend rows [list $name arrival_late $clock [expr {[llength $late] ? $period - [get_property [lindex $late 0] slack] : "none"}] $slew none]
        lappend rows [list $name arrival_early $clock [expr {[llength $early] ? [get_property [lindex $early 0] slack] : "none"}] $slew none]
    }
}

# clock at the block's clock pins, whose slew indexes the model's tables with the data slew
foreach clock [dict keys $interfaces] {
    set driver [get_pins -quiet drive_$clock/X]
    if {![llength $driver]} { set driver [get_ports $clock] }
    puts [format "wrapper: %s at the block, slew %.4f ns, arrival %.4f ns" $clock [get_property $driver slew_max] \
        [get_property $driver arrival_max_rise]]
}

set file [open $out w]
foreach row $rows { puts $file [join $row \t] }
close $file
set timed [llength [lmap row $rows { if {[lindex $row 3] eq "none"} continue; set row }]]
puts "wrapper: [llength $rows] port checks, $timed with a path, in $out"
check [expr {$timed > 0}] "some port timed"

if {$failures} {
    puts "wrapper: $failures failure(s)"
    exit 1
}
