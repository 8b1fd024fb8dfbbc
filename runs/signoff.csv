name,figure,value
jabbah_irc,bench_latency_cycles,79
jabbah_irc,bench_tones_per_cycle,2
jabbah_irc,cell_area_um2,2.4615e+06
jabbah_irc,core_area_um2,6.49479e+06
jabbah_irc,die_area_um2,6.60709e+06
jabbah_irc,excepted_endpoints,917
jabbah_irc,exceptions,13
jabbah_irc,hold_slack_ns,0.026573
jabbah_irc,max_delays_ns,8.928
jabbah_irc,period_ns,8.928
jabbah_irc,power_mw,195.683
jabbah_irc,setup_slack_ns,0.089721
jabbah_irc,synth_cells,141490
jabbah_irc,timed_endpoints,101780
jabbah_irc,wire_length_um,7.66204e+06
