# Synthesis of jabbah_irc
#
# gatesyn tools/synth.tcl OUT_DIR THREADS SOURCES..
#
# SYNTH_TOP, SYNTH_DEFINES (NAME=VALUE ..) and SYNTH_SRAMS name another configuration of the same RTL, such as
# jabbah_irc_c8 with its 512-word SRAMs.

set out [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
if {[info exists ::env(SYNTH_SRAMS)]} { set srams $::env(SYNTH_SRAMS) }
file mkdir $out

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

# Read the RTL of the configuration
set top jabbah_irc
if {[info exists ::env(SYNTH_TOP)]} { set top $::env(SYNTH_TOP) }
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
read_rtl -top $top {*}$defines {*}$sources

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
