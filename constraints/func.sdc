# Functional mode

# clocks
set clk_period 8.928
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

# Hold test_mode and scan_en low, because both are tied off in use and the test modes have their own files.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# clk interfaces
set clk_edge [at_mean_arrival clk]

# west: tones from the FFT engine
set_input_delay {*}$clk_edge -max 3.6 [get_ports tone_*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports tone_*]

# north: modulation updates
set_input_delay {*}$clk_edge -max 4.5 [get_ports mod_*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports mod_*]

# east: LLRs to the decoder
set llr_outputs [get_ports {llr_valid llr_channel[*] llr_last llr_scheme[*] llr_symbol[*] llr_data[*]}]
set_output_delay {*}$clk_edge -max 4.5 $llr_outputs
set_output_delay {*}$clk_edge -min 0.0 $llr_outputs
set_input_delay {*}$clk_edge -max 4.5 [get_ports llr_ready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports llr_ready]

# south: scan ports
# Bound the scan ports to one clk period rather than budget them, because the chains are idle in use and have
# a budget only in the test modes.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] $clk_period
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] $clk_period

# hclk interface
set bus_edge [at_mean_arrival hclk]

# north: AHB-Lite subordinate
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_edge -max 10.0 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 10.0 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# Time the release of hresetn like the bus inputs, because AHB-Lite releases it just after a rising hclk edge and the
# address phase and register file leave reset with it directly.
set_input_delay {*}$bus_edge -max 10.0 [get_ports hresetn]
set_input_delay {*}$bus_edge -min 0.0 [get_ports hresetn]

# asynchronous reset
# Bound rst_n instead of timing it, because it only reaches its reset synchroniser (irc_reset_sync) and asserts at
# any time. Its hold is cut for the same reason.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# clk and hclk handshakes
# Bound the paths between the two clocks to one clk period, because each request crosses through a two-flop
# synchroniser (irc_sync) and the data it qualifies is held until the far side has taken it. Hold is cut for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
