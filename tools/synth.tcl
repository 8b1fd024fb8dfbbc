# Synthesis of jabbah_irc
#
# gatesyn tools/synth.tcl OUT_DIR THREADS DESIGN_FILE [SOURCES..]
#
# The design file (design.json, or designs/NAME.json for another configuration) gives the top, the RTL files, their
# defines and the SRAMs. SOURCES, where given, take the place of its files, as for a mutant's copy of the RTL.

# Return the JSON value that starts at token $position, as a dict, list or string, and step past it.
proc json_value {tokens position_name} {
    upvar $position_name position
    set token [lindex $tokens $position]
    incr position
    switch -- $token {
        "\{" {
            set result {}
            while {[lindex $tokens $position] ne "\}"} {
                if {[lindex $tokens $position] eq ","} { incr position; continue }
                set key [json_value $tokens position]
                incr position
                dict set result $key [json_value $tokens position]
            }
            incr position
            return $result
        }
        "\[" {
            set result {}
            while {[lindex $tokens $position] ne "\]"} {
                if {[lindex $tokens $position] eq ","} { incr position; continue }
                lappend result [json_value $tokens position]
            }
            incr position
            return $result
        }
        null { return "" }
    }
    if {[string index $token 0] eq "\""} { return [subst -nocommands -novariables [string range $token 1 end-1]] }
    return $token
}

set out [lindex $argv 0]
set threads [lindex $argv 1]
set design_file [lindex $argv 2]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

# read the design file
set handle [open $design_file]
set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|[\[\]\{\}:,]|[^\s\[\]\{\}:,"]+} [read $handle]]
close $handle
set position 0
set design [json_value $tokens position]
set top [dict get $design top]
set srams [dict get $design macros]
set sources [expr {[llength $argv] > 3 ? [lrange $argv 3 end] : [dict get $design files]}]

# Take the defines as a list of NAME=VALUE words or as an object of names and values.
set defines {}
if {[dict exists $design defines]} {
    set given [dict get $design defines]
    if {[llength [lsearch -all -glob $given *=*]] == [llength $given]} {
        set defines $given
    } else {
        dict for {name value} $given { lappend defines $name=$value }
    }
}

set_thread_count $threads

# Read the views that sign-off reads: the platform's where it has them, else the kit's.
proc view {name kind} {
    global kit platform
    set own $platform/$kind/$name.$kind
    if {[file exists $own]} { return $own }
    return [lindex [glob $kit/*/$kind/$name.$kind] 0]
}

# read the wires and sizes of the process
read_lef [view sg13g2_tech lef]
read_lef [view sg13g2_stdcell lef]
foreach sram $srams { read_lef [view $sram lef] }

# Read the slow corner, SRAMs last so that the cells set the units. The SRAM views come from the kit, as in the layout.
read_liberty [view sg13g2_stdcell_slow_1p08V_125C lib]
foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib }

# Bar the scan flops, so that every register maps to a plain flop that the scan swap can replace one for one.
# The clock gate without a test enable and the bus holder are barred as in the kit's own flow.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Group the cells by module where SYNTH_UNITS is 1, for the unit sizes. Logic is still optimised across the module
# borders, so the design is the flat one.
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)} {
    set_keep_hierarchy -all -across
}

set define_options {}
foreach define $defines { lappend define_options -define $define }
read_rtl -top $top {*}$define_options {*}$sources

# Keep every register of the RTL under its own name and polarity, because sign-off pairs the netlist with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
write_netlist $out/$top.v
