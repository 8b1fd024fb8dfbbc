# Netlist and one mode's constraints, read back
#
# $(LAYOUT) scripts/handoff_netlist.tcl, with HANDOFF_DIR naming the hand-off folder and HANDOFF_MODE the mode.
# It exits 1 on any failure.

source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set sdc $handoff/${design}_$mode.sdc

set failures 0
proc check {ok what} {
    global failures
    puts "[expr {$ok ? {PASS} : {FAIL}}]: $what"
    if {!$ok} { incr failures }
}

# Return the lines of a tool's output that warn or fail.
proc complaints {text} {
    lmap line [split $text \n] { if {![regexp {WARNING|ERROR|Error} $line]} continue; set line }
}

# netlist, linked against the cells and SRAMs
source flow/libraries.tcl
read_lef -library $handoff/$design.lef
puts "netlist: $handoff/$design.v"
with_output_to_variable said {
    read_verilog $handoff/$design.v
    link_design $design
}
check [expr {![llength [complaints $said]]}] "netlist reads and links without warnings [lrange [complaints $said] 0 4]"

set block [ord::get_db_block]
set unbound [lmap inst [$block getInsts] { if {[$inst getMaster] ne "NULL"} continue; $inst getName }]
puts "  [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
check [expr {![llength $unbound]}] "every instance bound to a cell"

# ports of the netlist against the pins of the abstract, each way
set master [[ord::get_db] findMaster $design]
set abstract {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set abstract [$mterm getName] [$mterm getIoType]
}
set netlist {}
foreach bterm [$block getBTerms] { dict set netlist [$bterm getName] [$bterm getIoType] }
set differing {}
foreach name [lsort -unique [concat [dict keys $abstract] [dict keys $netlist]]] {
    set left [expr {[dict exists $abstract $name] ? [dict get $abstract $name] : "none"}]
    set right [expr {[dict exists $netlist $name] ? [dict get $netlist $name] : "none"}]
    if {$left ne $right} { lappend differing "$name (abstract $left, netlist $right)" }
}
check [expr {![llength $differing]}] "[dict size $netlist] netlist ports match the abstract's signal pins by name and direction [lrange $differing 0 4]"

# constraints, free of sign-off's procedures and every name found
puts "constraints: $sdc"
set file [open $sdc]
set text [read $file]
close $file
check [expr {![regexp -line {^\s*source\M} $text] && ![string match */opt/signoff* $text]}] "no source command and nothing of /opt/signoff"
check [expr {![regexp -line {^\s*set_driving_cell\M} $text]}] "ports left undriven"
set_mode handoff
with_output_to_variable said { read_sdc $sdc }
check [expr {![llength [complaints $said]]}] "reads without warnings [lrange [complaints $said] 0 4]"
set_propagated_clock [all_clocks]
puts "  clocks: [lmap clock [all_clocks] { format {%s %.3f ns} [get_name $clock] [get_property $clock period] }]"
with_output_to_variable said { check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks }
# The spare flops have their clock pin tied, so that the tree builder leaves them free. Take their pins out of
# the unclocked list, and only theirs.
set left {}
set spares 0
set unclocked 0
foreach line [split [string trim $said] \n] {
    if {$line eq ""} continue
    if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
        set unclocked $count
        continue
    }
    if {$unclocked && [regexp {^\s+spare_\S+_dfrbpq/CLK$} $line]} {
        incr spares
        continue
    }
    lappend left $line
}
if {$unclocked && $spares != $unclocked} { lappend left "$unclocked unclocked register pins, $spares of them spare flops" }
puts "  unclocked register pins of spare flops: $spares"
check [expr {![llength $left]}] "check_setup finds no clock gap or loop [lrange $left 0 4]"

# The unread AHB inputs and the scan data pins that scan_en holds off are unconstrained by design, so the written
# file must leave exactly the endpoints open that the project's own constraints leave open.
with_output_to_variable written { check_setup -verbose -unconstrained_endpoints }
set_mode project
set port_drivers 0
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
with_output_to_variable project { check_setup -verbose -unconstrained_endpoints }
set written [lsearch -all -inline -regexp [split $written \n] {^  |unconstrained}]
set project [lsearch -all -inline -regexp [split $project \n] {^  |unconstrained}]
set open [llength [lsearch -all -inline $written {  *}]]
check [expr {$written eq $project}] "$open unconstrained endpoints, the same as under constraints/$mode.sdc"

if {$failures} {
    puts "netlist and $mode constraints: $failures failure(s)"
    exit 1
}
puts "netlist and $mode constraints: all checks passed"
