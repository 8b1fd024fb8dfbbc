# jabbah_irc_c8: limits from the specification of the eight-channel derivative (flat hard macro, 512-deep SRAMs)
kind = "block"
kit = "ihp-sg13g2"
cells = 260000                  # ceiling: twice the planned 130,000 cells (the 16-channel block synthesises to 138,918)

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "Metal5"            # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"  # TopMetal2 is kept for the chip

# compute clock, 112 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.928
uncertainty_ns = [0.05, 0.27]

# AHB-Lite fabric clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.27]

# scan shift and capture, 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# west: tone input from the abutting FFT engine
[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 3.6]

# east: decoder across a channel
[[timing.port]]
name = "llr_ready"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 40

# north: PHY controller modulation input
[[timing.port]]
name = "mod_*"
modes = ["func"]
input_ns = [0.0, 4.5]

# north: AHB-Lite subordinate, hclk domain
[[timing.port]]
name = "hsel"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "haddr*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "htrans*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "hwrite"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "hsize*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "hwdata*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "hready"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "hrdata*"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "hreadyout"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "hresp"
modes = ["func"]
output_ns = [0.0, 10.0]

# clock ports: driven by the clock generator
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "hclk"
driver = "sg13g2_buf_8"

# scan shift and capture: every port is driven and strobed by the tester at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# electrical environment of every other port, in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# sustained throughput: two tones per cycle
[[goal]]
figure = "bench_tones_per_cycle"
min = 2.0

# latency from a symbol's last tone in to its last LLR out, without back-pressure
[[goal]]
figure = "bench_max_latency_cycles"
max = 84

# outline: under 7 mm2 (a 1.4:1 die at 62% starting utilization is set from the first synthesis at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 7000000
