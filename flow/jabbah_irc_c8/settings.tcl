# Layout settings of jabbah_irc_c8

# SRAMs, by master and by instance path
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set sram_masters {single RM_IHPSG13_1P_512x64_c2_bm_bist dual RM_IHPSG13_2P_512x32_c2_bm_bist}
set sram_pattern {^u_lane[01]\.u_(sym_lo|sym_hi|cov_lo|cov_hi|chan)\.u_macro$}
set sram_count 10

# floorplan, sized from the synthesized netlist
set target_utilization 0.62
set die_aspect 1.4
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 20.0
set symbol_channel 120.0
# The covariance channels are 80 um wider than jabbah_irc's. At 120 um the global route of the first placement
# overflowed by 754 tracks, nearly all along Metal3 and Metal5 at the west mouth of lane 1's channel, and the
# detours cost the LLR output 1.7 ns of setup. At 160 um the mouth still lacked one or two tracks on each gcell
# edge along its height. The rows come out of the stretch between the stacks, not the die.
set covariance_channel 200.0
set tag_corridor_min 120.0
# Stand the west SRAMs one halo (20 um) off the core's edge, which leaves a strip for wires alone, without rows.
# Flush with it, the only way from the tag corridor to a symbol channel past the channel-estimate SRAM and the
# inner symbol buffer was the 10 um margin outside the core, and the tone input's wires to the symbol buffers'
# write pins overflowed it. At 40 um the strip's 20 um of rows filled with tone input and register logic, and its
# wires overflowed the strip instead.
set west_strip 20.0
set logic_gap_min 200.0

# pins
# Keep the tone pins to the middle 160 um of the tag corridor. Given the whole corridor, the pins gathered at its
# two ends beside the SRAM halos, and the tone input's wires ran up and down the die's edge there, which the
# global route overflowed.
set tone_pin_span 160.0

# floorplan check: kind, end, long edge and orientation of each SRAM
set check_srams {
    u_lane0.u_sym_lo.u_macro {2P west north N}  u_lane0.u_sym_hi.u_macro {2P west - FS}
    u_lane0.u_cov_lo.u_macro {2P east north N}  u_lane0.u_cov_hi.u_macro {2P east - FS}
    u_lane0.u_chan.u_macro {1P west - N}
    u_lane1.u_sym_lo.u_macro {2P west south FS} u_lane1.u_sym_hi.u_macro {2P west - N}
    u_lane1.u_cov_lo.u_macro {2P east south FS} u_lane1.u_cov_hi.u_macro {2P east - N}
    u_lane1.u_chan.u_macro {1P west - FS}
}
set check_west_reach 20.0

# SRAM pairs whose pins face each other across a channel of rows, each with the least gap in um
set check_channels {
    {lane 0 symbol buffer} u_lane0.u_sym_hi.u_macro u_lane0.u_sym_lo.u_macro 80
    {lane 1 symbol buffer} u_lane1.u_sym_lo.u_macro u_lane1.u_sym_hi.u_macro 80
    {lane 0 covariance} u_lane0.u_cov_hi.u_macro u_lane0.u_cov_lo.u_macro 80
    {lane 1 covariance} u_lane1.u_cov_lo.u_macro u_lane1.u_cov_hi.u_macro 80
    {tag corridor} u_lane1.u_chan.u_macro u_lane0.u_chan.u_macro 80
}

# clk in the channel between lane 1's symbol buffers
set check_clock_below {u_lane1.u_sym_lo.u_macro 120.0}

# the edge of each port group
set check_pin_sides {
    tone_* west  clk west  rst_n west
    llr_* east
    mod_* north  hclk north  hresetn north  hsel north  haddr* north  htrans* north  hwrite north
    hsize* north  hwdata* north  hready north  hrdata* north  hreadyout north  hresp north
    test_mode south  scan_en south  scan_in* south  scan_out* south
}

# Keep whole the clock gates that spread over less than the split span. Halving the two of them over the probe's
# bound on this configuration's placement with the fault mends moved the taps' trees' balance later, and the clk
# median with it, by 0.17 ns at the clock tree stage (run record "Clock tree with the fault mends").
set clock_gate_halve 0
