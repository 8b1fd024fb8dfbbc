# Port environment and margins

# Drive the inputs from a small buffer and the clocks from the generator's. The block's timing views are written
# without drivers (port_drivers 0), because the parent's own cells drive the ports there.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
}

# load the outputs, the decoder's LLR bus through a longer channel
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {llr_valid llr_channel[*] llr_last llr_scheme[*] llr_symbol[*] llr_data[*]}]

# apply uncertainty to every clock
set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# apply on-chip variation to cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
