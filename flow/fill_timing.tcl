# Timing of a routed or final layout on parasitics with or without its metal fill

source flow/settings.tcl
set_thread_count 4

set extraction $::env(FILL_EXTRACTION)
set corner $::env(FILL_CORNER)
set mode $::env(FILL_MODE)
set spef $::env(FILL_SPEF)
set out $::env(FILL_OUT)
set sdc_dir [expr {[info exists ::env(FILL_SDC_DIR)] ? $::env(FILL_SDC_DIR) : "constraints"}]

# Load this corner alone, as sign-off times each corner in a session of its own.
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] stdcell sram_corner
source flow/views.tcl
read_liberty $platform/lib/$stdcell.lib
foreach macro $srams { read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib }
read_db [expr {[info exists ::env(FILL_DB)] ? $::env(FILL_DB) : "$results/final/$design.odb"}]

# Read the parasitics ahead of the constraints, so that the port budgets count from the clock arrival on them.
read_spef $spef
set clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
puts "fill_timing: $extraction extraction, $corner corner, $mode mode, $spef, $sdc_dir/$mode.sdc"

# Count the drivers with a load but no parasitics. Unused SRAM outputs and unread inputs are alone on their nets,
# which are not routed.
with_output_to_variable said { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $said \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    set net [expr {[llength $object] ? [get_nets -quiet -of_objects $object] : ""}]
    if {[llength $net]} {
        set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        if {$ends <= 1} continue
    }
    lappend missing $name
}

# worst setup and hold path, and the ends that miss each
set rows [list [list $extraction $corner $mode unannotated [llength $missing] [lindex $missing 0] {}]]
foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { error "fill_timing: no $check path in $mode mode" }
    set slack [get_property $path slack]
    if {abs($slack - [worst_slack -$side]) > 1e-5} {
        error "fill_timing: the worst $check path ($slack) is not the design's worst ([worst_slack -$side])"
    }
    lappend rows [list $extraction $corner $mode $check [format %.4f $slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set misses [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max -0.0001]]
    lappend rows [list $extraction $corner $mode ${check}_misses $misses {} {}]
}
set file [open $out w]
foreach row $rows { puts $file [join $row \t] }
close $file
foreach row $rows { puts "fill_timing: [join [lrange $row 3 end] { }]" }

# the worst paths in full
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > [file rootname $out]_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > [file rootname $out]_hold.rpt
