# Timing model at one corner
#
# $(LAYOUT) flow/timing_model.tcl, with MODEL_CORNER set to slow or fast and MODEL_MODE to func (the default) or shift

source flow/settings.tcl
set corner $::env(MODEL_CORNER)
set mode [expr {[info exists ::env(MODEL_MODE)] ? $::env(MODEL_MODE) : "func"}]
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] stdcell sram_corner

# Load this corner alone, because with several loaded the fast view takes the slow clock-to-output.
source flow/views.tcl
read_liberty $platform/lib/$stdcell.lib
foreach macro $srams { read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib }
read_db $results/final/$design.odb

# Read this corner's parasitics ahead of the constraints, so that the mean clock arrival that the port budgets count
# from is taken on the routed wires.
read_spef $results/final/${design}_$corner.spef

# Leave the port drivers out, because the parent's own cells drive the ports.
set port_drivers 0
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The functional model keeps the file name of the first release, the others name their mode.
set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set model $results/final/$name.lib
write_timing_model -library_name ${design}_${mode}_$corner $model

# Time every clock-to-output table again on the block, at its own points and at the port's load from the SDC, which
# is added to its load axis. The model writer ignores set_load and keeps only a few of the output driver's load
# points, so the load of the SDC can fall between points 0.15 pF apart, and its late arcs run up to 8 ps after the
# block's latest arrival.

# read the loads of the SDC, then the own capacitance of each output
set outputs [all_outputs]
set sdc_load {}
foreach port $outputs {
    dict set sdc_load [get_full_name $port] [get_property [get_nets -of_objects $port] pin_capacitance]
}
set_load 0 $outputs
set own_load {}
set port_of {}
foreach port $outputs {
    set net [get_nets -of_objects $port]
    set port_name [get_full_name $port]
    dict set port_of $port_name $port
    dict set own_load $port_name [get_property $net capacitance]
    dict set sdc_load $port_name [expr {[dict get $sdc_load $port_name] - [get_property $net pin_capacitance]}]
}

# The ports that the mode budgets, as the hand-off comparison times them: the functional interfaces in func, and in
# shift every port but the clocks, test_mode and scan_en. Their setup and hold tables are timed again below; the
# others (the scan inputs and resets in func, bounded by a maximum delay or not timed to a clock) keep the writer's.
set budgeted_ports [dict get {
    func {tone_* mod_* llr_ready hsel haddr htrans hwrite hsize hwdata hready}
    shift {rst_n scan_in tone_* mod_* llr_ready hresetn hsel haddr htrans hwrite hsize hwdata hready}
} $mode]
proc budgeted {pin} {
    regsub {\[\d+\]$} $pin {} base
    foreach pattern $::budgeted_ports { if {[string match $pattern $base]} { return 1 } }
    return 0
}

# find the templates, the clock-to-output delay tables and the inputs' setup and hold tables
set checks {}
set unbudgeted 0
set file [open $model]
set lines [split [read $file] \n]
close $file
set templates {}
set tables {}
set model_load {}
set failures {}
set template ""
set pin ""
set direction ""
for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
        dict set templates $template {}
        continue
    }
    if {$template ne ""} {
        if {[regexp {^\s*(variable_\d) : (\w+);} $line -> key word]} {
            dict set templates $template $key $word
        } elseif {[regexp {^\s*(index_\d)\("([^"]*)"\);} $line -> key list]} {
            dict set templates $template $key [split $list ,]
        } else {
            set template ""
        }
        continue
    }
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set direction ""
    } elseif {$pin eq "" || ($direction eq "" && [regexp {^\s*direction : (\w+);} $line -> direction])} {
        continue
    } elseif {[regexp {^\s*(rise|fall)_capacitance : ([\d.]+);} $line -> edge capacitance]} {
        dict set model_load $pin $edge $capacitance
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set arc {related "" type "" side late}
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        dict set arc related $related
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        dict set arc type $type
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
        dict set arc side early
    } elseif {$direction eq "input" && [regexp {^(\s*)(rise|fall)_constraint\((\w+)\) \{} $line -> indent edge name]} {
        set last $number
        while {$last < [llength $lines] && ![regexp {\);\s*$} [lindex $lines $last]]} { incr last }
        set type [dict get $arc type]
        set variables [lmap key {variable_1 variable_2} {
            expr {[dict exists $templates $name $key] ? [dict get $templates $name $key] : "none"}
        }]
        if {$type ni {setup_rising hold_rising} || ![budgeted $pin]} {
            incr unbudgeted
        } elseif {[lsort $variables] ne {constrained_pin_transition related_pin_transition}} {
            lappend failures "$pin: $type table $name on $variables"
        } else {
            lappend checks [dict create pin $pin edge $edge side [expr {$type eq "setup_rising" ? "setup" : "hold"}] \
                clock [dict get $arc related] template $name first $number last $last indent $indent \
                clock_axis [expr {[lindex $variables 0] eq "related_pin_transition" ? 1 : 2}]]
        }
        set number $last
    } elseif {$direction eq "output" && [regexp {^(\s*)cell_(rise|fall)\((\w+)\) \{} $line -> indent edge name]} {
        set last $number
        while {$last < [llength $lines] && ![regexp {\);\s*$} [lindex $lines $last]]} { incr last }
        set variables [list [dict get $templates $name variable_1] [dict get $templates $name variable_2]]
        if {[dict get $arc type] ne "rising_edge"} {
            lappend failures "$pin: [dict get $arc type] arc, where only rising_edge arcs are timed again"
        } elseif {$variables ne {input_net_transition total_output_net_capacitance}} {
            lappend failures "$pin: table $name on $variables"
        } else {
            lappend tables [dict create pin $pin edge $edge side [dict get $arc side] clock [dict get $arc related] \
                template $name first $number last $last indent $indent]
        }
        set number $last
    }
}

# gather the clock slews and the loads to time
set clock_ports {}
set port_clock {}
set slews {}
set loads {}
foreach table $tables {
    dict with table {
        if {[dict exists $port_clock $pin] && [dict get $port_clock $pin] ne $clock} {
            lappend failures "$pin: arcs from $clock and [dict get $port_clock $pin]"
        }
        dict set port_clock $pin $clock
        lappend clock_ports $clock
        lappend slews {*}[dict get $templates $template index_1]
        if {abs([dict get $model_load $pin $edge] - [dict get $own_load $pin]) > 0.0001} {
            lappend failures "$pin: $edge capacitance [dict get $model_load $pin $edge] pF in the model and [dict get $own_load $pin] pF on the block"
        }
        dict lappend loads $pin {*}[dict get $templates $template index_2]
    }
}
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    exit 1
}
set slews [lsort -real -unique $slews]
set steps 0
dict for {pin points} $loads {
    set sdc_point [expr {[dict get $own_load $pin] + [dict get $sdc_load $pin]}]
    set points [lsort -real -unique $points]
    if {![llength [lmap point $points { if {abs($point - $sdc_point) > 1e-6} continue; set point }]]} {
        set points [lsort -real [concat $points [format %.6f $sdc_point]]]
    }
    dict set loads $pin $points
    set steps [expr {max($steps, [llength $points])}]
}

# time the outputs without derates, which the parent applies to the model
unset_timing_derate
set arrivals {}
foreach slew $slews {
    set_input_transition $slew [get_ports [lsort -unique $clock_ports]]
    for {set step 0} {$step < $steps} {incr step} {
        dict for {pin points} $loads {
            set point [lindex $points [expr {min($step, [llength $points] - 1)}]]
            set_load [expr {max(0.0, $point - [dict get $own_load $pin])}] [dict get $port_of $pin]
        }
        dict for {pin points} $loads {
            if {$step >= [llength $points]} continue
            set point [lindex $points $step]
            foreach {side bound} {late max early min} {
                foreach edge {rise fall} {
                    set arrival [get_property [dict get $port_of $pin] arrival_${bound}_$edge]
                    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                        lappend failures "$pin: no $side $edge arrival at $slew ns and $point pF"
                        continue
                    }
                    dict set arrivals [format "%s %s %s %.6f %.6f" $pin $side $edge $slew $point] $arrival
                }
            }
        }
    }
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] { puts "FAIL: $failure" }
    exit 1
}

# Time the setup and hold of each budgeted input again on the block, as the parent will read them: from its clock's
# edge at the clock port, with the derates of the SDC, which the parent applies to delays but not to a model's
# constraint tables, and without uncertainty, which the parent sets for itself. The model writer leaves out path
# exceptions given with -through or -to, so its setup tables read up to 9 ps later than the block. For each data slew
# step and clock slew, setup is the period less the worst slack from the port, and hold the worst hold slack negated.
source constraints/environment.sdc
set_clock_uncertainty 0 [all_clocks]
set check_clock_ports {}
set wanted {}
set data_points {}
set clock_slews {}
foreach check $checks {
    dict with check {
        dict set check_clock_ports $clock 1
        dict set wanted "$pin $side $edge" 1
        set template_axes [list [dict get $templates $template index_1] [dict get $templates $template index_2]]
        set clock_index [lindex $template_axes [expr {$clock_axis - 1}]]
        set data_index [lindex $template_axes [expr {2 - $clock_axis}]]
        lappend clock_slews {*}$clock_index
        if {[dict exists $data_points $pin] && [dict get $data_points $pin] ne $data_index} {
            lappend failures "$pin: constraint tables on different data slews"
        }
        dict set data_points $pin $data_index
    }
}
set clock_of_port {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_of_port [get_full_name $source] $clock }
}
set check_ports {}
foreach pin [dict keys $data_points] {
    dict set check_ports $pin [get_ports $pin]
}
foreach check $checks {
    set clock_port [dict get $check clock]
    if {![dict exists $clock_of_port $clock_port]} {
        lappend failures "[dict get $check pin]: no clock on $clock_port"
        continue
    }
    set port [dict get $check_ports [dict get $check pin]]
    set clock [dict get $clock_of_port $clock_port]
    unset_input_delay -clock $clock $port
    set_input_delay 0 -clock $clock $port
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] { puts "FAIL: $failure" }
    exit 1
}
set clock_slews [lsort -real -unique $clock_slews]
set data_steps [tcl::mathfunc::max 0 {*}[lmap points [dict values $data_points] { llength $points }]]
set constraints {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports [dict keys $check_clock_ports]]
    for {set step 0} {$step < $data_steps} {incr step} {
        dict for {pin points} $data_points {
            if {$step < [llength $points]} { set_input_transition [lindex $points $step] [dict get $check_ports $pin] }
        }
        dict for {pin points} $data_points {
            if {$step >= [llength $points]} continue
            set data_slew [lindex $points $step]
            set port [dict get $check_ports $pin]
            foreach side {setup hold} bound {max min} {
                foreach edge {rise fall} {
                    if {![dict exists $wanted "$pin $side $edge"]} continue
                    set slack [get_property $port slack_${bound}_$edge]
                    if {![string is double -strict $slack] || abs($slack) > 1e6} {
                        lappend failures "$pin: no $side slack on a $edge edge at clock slew $clock_slew ns and data slew $data_slew ns"
                        continue
                    }
                    dict set constraints [format "%s %s %s %.6f %.6f" $pin $side $edge $clock_slew $data_slew] \
                        [expr {$side eq "setup" ? $slack : -$slack}]
                }
            }
        }
    }
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] { puts "FAIL: $failure" }
    exit 1
}

# The port's worst slack counts every path from it. Check it at the zero slews against the paths to its own clock,
# which the hand-off comparison times.
set_input_transition 0 [get_ports [dict keys $check_clock_ports]]
dict for {pin port} $check_ports { set_input_transition 0 $port }
set periods {}
foreach check $checks {
    dict with check {
        set clock_object [dict get $clock_of_port $clock]
        set period [get_property $clock_object period]
        dict set periods $pin $period
        set path_delay [expr {$side eq "setup" ? "max" : "min"}]
        set path [find_timing_paths -${edge}_from [dict get $check_ports $pin] -to $clock_object -path_delay $path_delay]
        set key [format "%s %s %s %.6f %.6f" $pin $side $edge 0 0]
        if {![llength $path] || ![dict exists $constraints $key]} {
            lappend failures "$pin: no $side path on a $edge edge to $clock at zero slews"
            continue
        }
        set slack [get_property [lindex $path 0] slack]
        set own [expr {$side eq "setup" ? $slack : -$slack}]
        if {abs($own - [dict get $constraints $key]) > 1e-4} {
            lappend failures "$pin: worst $side slack of the port [dict get $constraints $key] ns, of its paths to $clock $own ns"
        }
    }
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] { puts "FAIL: $failure" }
    exit 1
}

# rewrite each table with the arrivals or the constraints, in the order of the file, and note how far the written
# values were from them
set entries [lsort -integer -index 1 [concat \
    [lmap table $tables { list delay [dict get $table first] $table }] \
    [lmap check $checks { list constraint [dict get $check first] $check }]]]
set rewritten {}
set next 0
set largest {0.0 none}
set largest_check {setup {0.0 none} hold {0.0 none}}
foreach entry $entries {
    lassign $entry kind first table
    dict with table {
        lappend rewritten {*}[lrange $lines $next $first]
        set index_1 [dict get $templates $template index_1]
        set written_points [dict get $templates $template index_2]
        set points [expr {$kind eq "delay" ? [dict get $loads $pin] : $written_points}]
        set written_text [join [lrange $lines [expr {$first + 1}] $last] ""]
        set written_values [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [string range $written_text [string first ( $written_text] end]]
        if {[llength $written_values] != [llength $index_1] * [llength $written_points]} {
            puts "FAIL: $pin: [llength $written_values] values in a $template table"
            exit 1
        }
        set rows {}
        set row_index 0
        foreach slew $index_1 {
            set values {}
            foreach point $points {
                if {$kind eq "delay"} {
                    set value [dict get $arrivals [format "%s %s %s %.6f %.6f" $pin $side $edge $slew $point]]
                } else {
                    lassign [expr {$clock_axis == 1 ? [list $slew $point] : [list $point $slew]}] clock_slew data_slew
                    set value [dict get $constraints [format "%s %s %s %.6f %.6f" $pin $side $edge $clock_slew $data_slew]]
                    if {$side eq "setup"} { set value [expr {[dict get $periods $pin] - $value}] }
                }
                lappend values [format %.5f $value]
                set column [lsearch -exact $written_points $point]
                if {$column < 0} continue
                set change [expr {([lindex $written_values [expr {$row_index * [llength $written_points] + $column}]] - $value) * 1000.0}]
                if {$kind eq "delay"} {
                    if {abs($change) > abs([lindex $largest 0])} { set largest [list $change "$pin $side $edge"] }
                } elseif {abs($change) > abs([lindex [dict get $largest_check $side] 0])} {
                    dict set largest_check $side [list $change "$pin $edge"]
                }
            }
            lappend rows "\"[join $values ,]\""
            incr row_index
        }
        if {$points ne $written_points} { lappend rewritten "$indent  index_2(\"[join $points ,]\");" }
        lappend rewritten " values([join $rows ",\\\n "]);"
        set next [expr {$last + 1}]
    }
}
lappend rewritten {*}[lrange $lines $next end]
set file [open $model w]
puts -nonewline $file [join $rewritten \n]
close $file
puts [format "model: %d clock-to-output tables of %d outputs timed again at %d clock slews and up to %d loads;\
    the model writer's values were up to %+.2f ps off the block (%s)" \
    [llength $tables] [dict size $loads] [llength $slews] $steps {*}$largest]
puts [format "model: %d setup and hold tables of %d budgeted inputs timed again at %d clock slews and up to %d data\
    slews, %d other constraint tables as written; the writer's setup was up to %+.2f ps off the block (%s), its hold\
    %+.2f ps (%s)" [llength $checks] [dict size $data_points] [llength $clock_slews] $data_steps $unbudgeted \
    {*}[dict get $largest_check setup] {*}[dict get $largest_check hold]]
