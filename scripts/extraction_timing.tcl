# Endpoint slacks on one extraction

source flow/settings.tcl
set_thread_count 4

set corner $::env(RC_CORNER)
set mode $::env(RC_MODE)
set spef [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : ""}]
set estimate [expr {[info exists ::env(RC_ESTIMATE)] ? $::env(RC_ESTIMATE) : ""}]
set out $::env(RC_OUT)
set layout [expr {[info exists ::env(RC_LAYOUT)] ? $::env(RC_LAYOUT) : "$results/final/$design.odb"}]
set ends [expr {[info exists ::env(RC_ENDS)] ? $::env(RC_ENDS) : 5000}]

# Load this corner alone, as sign-off times each corner in a session of its own.
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] stdcell sram_corner
source flow/views.tcl
read_liberty $platform/lib/$stdcell.lib
foreach macro $srams { read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib }
read_db $layout

# Read the parasitics ahead of the constraints, so that the port budgets count from the clock arrival on them.
# Estimates (placement or global_routing) take the flow's RC at this corner, and come after the constraints, which
# tell them the clock nets.
if {$estimate eq ""} {
    read_spef $spef
    set source $spef
}
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$estimate ne ""} {
    source flow/rc.tcl
    set_scene_rc $corner
    estimate_parasitics -$estimate
    set source "$estimate estimate"
}
puts "extraction_timing: $corner corner, $mode mode, $source"

# Fail on a loaded net that the file leaves without parasitics.
with_output_to_variable said { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $said \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    set net [expr {[llength $object] ? [get_nets -quiet -of_objects $object] : ""}]
    if {[llength $net]} {
        set count [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        if {$count <= 1} continue
    }
    incr missing
}
# The placement estimate leaves some nets to the timer, which report_parasitic_annotation lists, so it is only counted.
if {$missing && $estimate eq ""} { error "extraction_timing: $missing loaded drivers without parasitics from $source" }
puts "extraction_timing: $missing loaded drivers without annotated parasitics"

# write the worst ends of each path group, one path each
set file [open $out w]
puts $file "check\tendpoint\tslack"
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count $ends -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "extraction_timing: no $check paths in $mode mode" }
    foreach path $paths {
        puts $file [format "%s\t%s\t%.5f" $check [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    puts [format "extraction_timing: %s, %d ends, worst %.4f ns" $check [llength $paths] [worst_slack -$side]]
}
close $file
