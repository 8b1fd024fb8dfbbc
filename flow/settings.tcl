# Layout settings

# all stages
# FLOW_DESIGN names the configuration (jabbah_irc, or jabbah_irc_c8), whose results go to a folder of their own.
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "jabbah_irc"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) :
    $design eq "jabbah_irc" ? "build/flow" : "build/$design/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$results/synth/$design.v"}]
set threads 8
set timing_modes {func capture shift}
set min_routing_layer Metal2
set max_routing_layer Metal5

# cells that repair may not use
# Repairs take no sg13g2_buf_1: placed for wire length, one drove 0.15 pF with a 0.96 ns slew on the worst path of
# release 1.1's first routed trial.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_buf_1}

# SRAMs, outline, SRAM plan, pin plan and the floorplan check of the configuration
source flow/$design/settings.tcl

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_spacing_tracks 2
set clock_pin_span 40.0

# grid
set rail_width 0.44
set strap_width 3.0
set strap_pitch 37.5
set macro_stripe_width 2.0
set macro_stripe_pitch 25.2

# scan
set scan_chains 8
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# synchroniser first stages, left plain
set scan_plain_patterns {*.meta$* *.meta\[*}
# One chain takes every hclk flop, amid its clk flops, and each crossing passes through a latch that is open while
# the launching clock is low, with its reset tied off.
set scan_clock_order {clk hclk}
set scan_lockup_latch sg13g2_dllrq_1
set scan_lockup_tie sg13g2_tiehi

# place
set place_density 0.70
set place_seed 1
# Buffer each signal port at its pin. An input takes a buf_4 (0.0035 pF), which leaves 0.0165 pF of the 0.02 pF
# input limit to the wire, and an output drives its load of up to 0.04 pF through the same cell.
set port_input_buffer sg13g2_buf_4
set port_output_buffer sg13g2_buf_4
set port_buffer_reach 50.0
set port_buffer_skip {clk hclk}
# Repairs before routing keep 0.25 ns of setup in hand, because the global-route estimate read up to 0.247 ns better
# than sign-off's extraction over its worst 1,000 setup ends on release 1.1's layout (run record "Extraction
# calibration"). The placement estimate reads up to 0.78 ns better, and over 0.3 ns at 28 ends, which the
# global-route repair takes again.
set setup_margin 0.25
set report_units 2
set report_slack_limit 0.3

# spares
set spare_pitch 128.52
set spare_reach 60.0
set spare_flop sg13g2_dfrbpq_1
set spare_lines [list [list $spare_flop sg13g2_slgcp_1] \
    {sg13g2_inv_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1}]
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# clock tree
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_spacing 1000.0
set clock_trunk_layers Metal4:Metal5
set clock_pin_clearance 20.0
set clock_leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_fanout 8
# leaves below the taps take one sink fewer, so that the SRAM clock pins and the sinks they displace find room nearby
set clock_tap_leaf_size 7
set clock_max_skew 0.25
# A clock gate whose own tree, built alone on the placed layout (flow/clock_gate_probe.tcl), takes longer than
# clock_gate_tree_bound is split until each part's registers spread over at most clock_gate_span (half perimeter).
# On release 1.2's placement the probe's trees run from 0.363 ns (median) to 1.077 ns (the tone arrival gate), and
# the 26 gates over 0.65 ns are, but for two, the gates whose trees ran over 0.9 ns in the whole tree built without
# a split. Parts of 1100 um gave 76 copies and a clk median 0.06 ns earlier than parts of 1400 um; parts of 800 um
# gave 168 copies (run record "Clock power recovery").
set clock_gate_tree_bound 0.65
set clock_gate_span 1100.0
set hclk_root_buffer sg13g2_buf_16
set clock_leaf_from sg13g2_buf_16
set clock_leaf_to sg13g2_buf_8
# How much later a trimmed leaf's sinks may arrive (flow/clock_leaf_trim.tcl). A buf_4 in place of a buf_8 delays
# a full leaf by about 0.04 ns at the slow corner (the median move), so this admits the usual leaf and keeps a buf_8
# where a long or heavy leaf would fall behind its neighbours.
set clock_leaf_trim_bound 0.05
# The slowest slew that a trimmed leaf or a gated branch may give its pins at the slow corner, unless a pin was
# slower before. The slowest flop pin before the trim varies from one placement to the next (0.109 ns on release
# 1.2's, 0.091 ns on the layout with the fault mends, where the trim then kept 321 leaves at buf_2 in place of 723).
# At the typical corner 0.110 ns is about 0.072 ns, under half the 0.150 ns clock pin limit.
set clock_leaf_trim_slew 0.110
set sram_leaf_flops 1
set hold_margin 0.1
set insertion_limit 3.0
set skew_limit 0.6
set clock_slew_limit_typical 0.150

# global route
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.1}
set congestion_iterations 100
set slew_margin 15
set cap_margin 10
set max_wire_length 800
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# decap, with the gate capacitance in pF from the kit's cell netlist and oxide thickness
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_capacitance {sg13g2_decap_8 0.0480 sg13g2_decap_4 0.0240}
set decap_reach 10.0

# detailed route
set route_time_limit 5400
set routed_hold_margin 0.1
# The routed repair keeps 0.05 ns, because its extraction read setup at most 26 ps better than sign-off's over the
# same ends. The metal fill, which costs up to 0.33 ns when it is taken as grounded, is repaired in the ECO stage on
# sign-off's extraction with the fill.
set routed_setup_margin 0.05
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
