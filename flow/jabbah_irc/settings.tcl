# Layout settings of jabbah_irc

# SRAMs, by master and by instance path
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
set sram_masters {single RM_IHPSG13_1P_1024x64_c2_bm_bist dual RM_IHPSG13_2P_1024x32_c2_bm_bist}
set sram_pattern {^u_lane[01]\.u_(sym_lo|sym_hi|cov_lo|cov_hi|chan)\.u_macro$}
set sram_count 10

# floorplan, on release 1.0's outline
set die_width 3016.80
set die_height 2154.60
set die_aspect 1.4
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 20.0
set pair_gap 20.0
set covariance_channel 120.0
set tag_corridor 120.0

# floorplan check: kind, end, long edge and orientation of each SRAM
set check_srams {
    u_lane0.u_sym_lo.u_macro {2P west north N}  u_lane0.u_sym_hi.u_macro {2P west north N}
    u_lane0.u_cov_lo.u_macro {2P east north N}  u_lane0.u_cov_hi.u_macro {2P east - FS}
    u_lane0.u_chan.u_macro {1P west - FS}
    u_lane1.u_sym_lo.u_macro {2P west south FS} u_lane1.u_sym_hi.u_macro {2P west south FS}
    u_lane1.u_cov_lo.u_macro {2P east south FS} u_lane1.u_cov_hi.u_macro {2P east - N}
    u_lane1.u_chan.u_macro {1P west - N}
}
set check_west_reach 800.0

# SRAM pairs whose pins face each other across a channel of rows, each with the least gap in um
set check_channels {
    {lane 0 covariance} u_lane0.u_cov_hi.u_macro u_lane0.u_cov_lo.u_macro 80
    {lane 1 covariance} u_lane1.u_cov_lo.u_macro u_lane1.u_cov_hi.u_macro 80
}

# clk within 200 um above lane 1's symbol buffers
set check_clock_below {u_lane1.u_sym_lo.u_macro 200.0}

# the edge of each port group
set check_pin_sides {
    tone_* west  clk west  rst_n west
    llr_* east
    mod_* north  hclk north  hresetn north  hsel north  haddr* north  htrans* north  hwrite north
    hsize* north  hwdata* north  hready north  hrdata* north  hreadyout north  hresp north
    test_mode south  scan_en south  scan_in* south  scan_out* south
}

# Halve a clock gate over the probe's bound even where it spreads over less than the split span. On the layout with
# the fault mends three such gates (lane 1's stage 4 channel estimator gate, 40 registers over 446 x 427 um, with a
# 1.135 ns tree) set the latest clk sinks, and the taps' trees were balanced against them.
set clock_gate_halve 1
