# Port timing of the block or of its timing model
#
# $(LAYOUT) scripts/handoff_timing.tcl, with HANDOFF_DIR naming the hand-off folder, HANDOFF_MODE func or shift,
# HANDOFF_CORNER slow or fast, HANDOFF_SIDE block (the routed netlist with its parasitics and that mode's constraints)
# or model (the Liberty model in an empty parent), HANDOFF_LIBERTY the model to read (default the hand-off's own) and
# HANDOFF_OUT the table to write. It exits 1 on any failure.

source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set out $::env(HANDOFF_OUT)
set liberty [expr {[info exists ::env(HANDOFF_LIBERTY)] ? $::env(HANDOFF_LIBERTY) : "$handoff/${design}_${mode}_$corner.lib"}]
set sdc $handoff/${design}_$mode.sdc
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

# ports that each mode budgets: the functional interfaces in func, and in shift every port but the clocks,
# test_mode and scan_en, as constraints/test.sdc sets them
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

if {$side eq "block"} {
    set libraries {
        slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
        fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    }
    lassign [dict get $libraries $corner] stdcell sram_corner
    source flow/views.tcl
    read_liberty $platform/lib/$stdcell.lib
    foreach macro $srams { read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib }
    read_verilog $handoff/$design.v
    link_design $design
    read_spef $handoff/${design}_$corner.spef
    read_sdc $sdc

    # Every net with a load must be annotated. Unused SRAM outputs drive nets of their own pin alone, which are not
    # routed and so have no parasitics, and the spare cells' outputs are left open, with nothing to load them.
    with_output_to_variable said { report_parasitic_annotation -report_unannotated }
    set dangling 0
    set open 0
    set missing {}
    foreach line [split $said \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
        if {[string match spare_* $name]} { incr open; continue }
        if {[llength $net] && [llength [get_pins -of_objects $net]] == 1} { incr dangling; continue }
        lappend missing $name
    }
    check [expr {![llength $missing]}] "parasitics on every driver with a load ($dangling drivers of dangling nets, $open open outputs of spare cells) [lrange $missing 0 4]"
    puts "timing: $design routed, $mode mode, $corner corner, $sdc"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $handoff/$design.lef
    read_liberty $liberty
    puts "timing: $liberty in an empty parent, $mode mode"

    # Liberty pins against the abstract's, each way, by name, direction and bus width
    set master [[ord::get_db] findMaster $design]
    set library [get_name [lindex [get_libs *] end]]
    set abstract {}
    set widths {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        dict set abstract $name [string tolower [$mterm getIoType]]
        set base [expr {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit] ? $bus : $name}]
        dict lappend widths $base [expr {$base eq $name ? {} : $bit}]
    }
    set model {}
    foreach pin [get_lib_pins $library/$design/*] { dict set model [get_name $pin] [get_property $pin direction] }
    set differing {}
    foreach name [lsort -unique [concat [dict keys $abstract] [dict keys $model]]] {
        set left [expr {[dict exists $abstract $name] ? [dict get $abstract $name] : "none"}]
        set right [expr {[dict exists $model $name] ? [dict get $model $name] : "none"}]
        if {$left ne $right} { lappend differing "$name (abstract $left, Liberty $right)" }
    }
    check [expr {![llength $differing]}] "[dict size $model] Liberty pins match the abstract's [dict size $abstract] signal pins by name and direction [lrange $differing 0 4]"
    set buses {}
    dict for {base bits} $widths {
        if {[lindex $bits 0] eq ""} continue
        set pins [get_lib_pins -quiet $library/$design/$base]
        if {[llength $pins] != [llength $bits]} { lappend buses "$base ([llength $bits] in the abstract, [llength $pins] in Liberty)" }
    }
    check [expr {![llength $buses]}] "every bus of the same width [lrange $buses 0 4]"
    set file [open $liberty]
    set text [read $file]
    close $file
    set supplies [lsort [lmap {match name} [regexp -all -inline {pg_pin\s*\(\s*"?(\w+)"?\s*\)} $text] { set name }]]
    set supply_pins [lsort [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        $mterm getName
    }]]
    check [expr {$supplies eq $supply_pins}] "supply pins [join $supplies {, }] in Liberty, [join $supply_pins {, }] in the abstract"

    # Write a parent with one instance of the block, every pin on a port of its own name.
    set ports {}
    foreach name [dict keys $abstract] {
        set base [expr {[regexp {^(.*)\[\d+\]$} $name -> bus] ? $bus : $name}]
        dict set ports $base [dict get $abstract $name]
    }
    set parent [file dirname $out]/parent_${mode}_$corner.v
    set file [open $parent w]
    puts $file "module parent ([join [dict keys $ports] {, }]);"
    dict for {base direction} $ports {
        set bits [dict get $widths $base]
        set range [expr {[lindex $bits 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
        puts $file "  $direction $range$base;"
    }
    puts $file "  $design block ([join [lmap base [dict keys $ports] { format .%s(%s) $base $base }] {, }]);"
    puts $file "endmodule"
    close $file
    with_output_to_variable said {
        read_verilog $parent
        link_design parent
    }
    check [expr {![llength [complaints $said]]}] "parent links to the model without warnings [lrange [complaints $said] 0 4]"

    # Time the model as the parent will: propagated clocks and the block's derates on its delays.
    set port_drivers 0
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}

# Count every port from its clock's edge at the clock port, without uncertainty, which the parent sets for itself.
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
        set late [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max]
        set early [find_timing_paths -from $port -to [get_clocks $clock] -path_delay min]
        lappend rows [list $name setup $clock [expr {[llength $late] ? $period - [get_property [lindex $late 0] slack] : "none"}]]
        lappend rows [list $name hold $clock [expr {[llength $early] ? -[get_property [lindex $early 0] slack] : "none"}]]
    }
    foreach port $outputs {
        set name [get_full_name $port]
        set late [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max]
        set early [find_timing_paths -from [get_clocks $clock] -to $port -path_delay min]
        lappend rows [list $name output_late $clock [expr {[llength $late] ? $period - [get_property [lindex $late 0] slack] : "none"}]]
        lappend rows [list $name output_early $clock [expr {[llength $early] ? [get_property [lindex $early 0] slack] : "none"}]]
    }
}
set file [open $out w]
foreach row $rows { puts $file [join $row \t] }
close $file
set timed [llength [lmap row $rows { if {[lindex $row 3] eq "none"} continue; set row }]]
puts "timing: [llength $rows] port checks, $timed with a path, in $out"
check [expr {$timed > 0}] "some port timed"

# insertion delay of each clock to its registers and SRAMs, late and early, with the derates
if {$side eq "block"} {
    foreach clock [all_clocks] {
        set late {}
        set early {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        set late [lsort -real $late]
        set early [lsort -real $early]
        puts [format "insertion %s %s: %d sinks, early %.3f to %.3f ns, late %.3f to %.3f ns, median late %.3f ns" \
            [get_name $clock] $corner [llength $late] [lindex $early 0] [lindex $early end] \
            [lindex $late 0] [lindex $late end] [lindex $late [expr {[llength $late] / 2}]]]
    }
}

if {$failures} {
    puts "timing: $failures failure(s)"
    exit 1
}
