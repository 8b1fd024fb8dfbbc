# Timing modes

# Read the functional mode and the two scan modes, each timed at both corners. The scan modes share the clock network,
# so hold is repaired in them too.
foreach mode $timing_modes { read_sdc -mode $mode constraints/$mode.sdc }
set scene_names [lmap scene [get_scenes] { get_name $scene }]
foreach mode [lrange $timing_modes 1 end] {
    foreach corner [dict keys $corner_libraries] {
        if {"${mode}_$corner" in $scene_names} continue
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
    }
}
set_mode [lindex $timing_modes 0]
