# Timing reports

set summary $report_dir/timing.rpt

# Return the unit of a pin: the first levels of its instance path, or top.
proc unit_of {pin} {
    global report_units
    set name [get_full_name $pin]
    set cut [string last / $name]
    set levels [split [string range $name 0 [expr {$cut - 1}]] .]
    if {$cut < 0 || [llength $levels] <= 1} { return top }
    join [lrange $levels 0 [expr {min($report_units, [llength $levels] - 1) - 1}]] .
}

# count what the timing includes
set out [open $summary w]
puts $out "corners: [lmap scene [get_scenes] { get_name $scene }], derates 0.95 early and 1.05 late on cells and nets"
puts $out "scan flops: [llength [get_cells -filter {ref_name =~ sg13g2_sdf*} *]]"
puts $out "clock gates: [llength [get_cells -filter {ref_name =~ sg13g2_*lgcp*} *]]"
close $out
report_clock_properties >> $summary
report_wns >> $summary
report_tns >> $summary
report_worst_slack -max >> $summary
report_worst_slack -min >> $summary

# give setup and hold at each corner
set out [open $summary a]
foreach scene [get_scenes] {
    set name [get_name $scene]
    puts $out [format "%s: setup worst %.3f tns %.3f, hold worst %.3f tns %.3f" $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
        [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
close $out

# group the setup endpoints under the limit by unit
set worst {}
set count {}
set total {}
set example {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $report_slack_limit] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key "[unit_of $start] -> [unit_of $end]"
    dict incr count $key
    dict set total $key [expr {([dict exists $total $key] ? [dict get $total $key] : 0.0) + $slack}]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
        dict set example $key [list $start $end]
    }
}

# write the units, worst first, each with its worst path
set ranked [lsort -real -index 1 [lmap key [dict keys $worst] { list $key [dict get $worst $key] }]]
set out [open $report_dir/units.rpt w]
puts $out "setup endpoints with less than $report_slack_limit ns of slack, by the units of their start and end"
puts $out [format "%-60s %9s %9s %7s" "from unit -> to unit" "worst ns" "total ns" "ends"]
foreach row $ranked {
    set key [lindex $row 0]
    puts $out [format "%-60s %9.3f %9.2f %7d" $key [dict get $worst $key] [dict get $total $key] [dict get $count $key]]
}
close $out
puts "timing: [llength $ranked] unit pairs under $report_slack_limit ns of setup slack, see $report_dir/units.rpt"
file delete $report_dir/unit_paths.rpt
foreach row [lrange $ranked 0 14] {
    lassign [dict get $example [lindex $row 0]] from to
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 >> $report_dir/unit_paths.rpt
}

# write the worst setup and hold paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
