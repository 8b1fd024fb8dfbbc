# Scan test clocks and ports

# The tester drives clk and hclk from one 25 MHz source, so the two are timed together in test and need no exceptions.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

# Hold test_mode high, because it bypasses the reset synchronisers throughout test.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# hclk ports
set bus_edge [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_edge -max 10.0 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 10.0 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# clk ports, scan ports and rst_n among them
set clk_edge [at_mean_arrival clk]
set clk_inputs [get_ports {rst_n scan_in[*] tone_* mod_* llr_ready}]
set clk_outputs [get_ports {scan_out[*] llr_valid llr_channel[*] llr_last llr_scheme[*] llr_symbol[*] llr_data[*]}]
set_input_delay {*}$clk_edge -max 10.0 $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max 10.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs
