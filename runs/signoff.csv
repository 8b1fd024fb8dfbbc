name,figure,value
jabbah_irc,bench_latency_cycles,79
jabbah_irc,bench_tones_per_cycle,2
jabbah_irc,cell_area_um2,2.43278e+06
jabbah_irc,core_area_um2,6.3886e+06
jabbah_irc,die_area_um2,6.5e+06
jabbah_irc,excepted_endpoints,452
jabbah_irc,exceptions,13
jabbah_irc,hold_slack_ns,0.080488
jabbah_irc,max_delays_ns,8.928
jabbah_irc,period_ns,8.928
jabbah_irc,power_mw,193.702
jabbah_irc,setup_slack_ns,0.232837
jabbah_irc,synth_cells,139706
jabbah_irc,timed_endpoints,100165
jabbah_irc,wire_length_um,7.78221e+06
jabbah_irc_c8,bench_latency_cycles,79
jabbah_irc_c8,bench_tones_per_cycle,2
jabbah_irc_c8,cell_area_um2,2.29534e+06
jabbah_irc_c8,core_area_um2,5.1183e+06
jabbah_irc_c8,die_area_um2,5.21805e+06
jabbah_irc_c8,excepted_endpoints,420
jabbah_irc_c8,exceptions,13
jabbah_irc_c8,hold_slack_ns,0.091689
jabbah_irc_c8,max_delays_ns,8.928
jabbah_irc_c8,period_ns,8.928
jabbah_irc_c8,power_mw,169.74
jabbah_irc_c8,setup_slack_ns,0.578787
jabbah_irc_c8,synth_cells,133917
jabbah_irc_c8,timed_endpoints,91231
jabbah_irc_c8,wire_length_um,7.12548e+06
