name,figure,value
jabbah_irc,bench_latency_cycles,79
jabbah_irc,bench_tones_per_cycle,2
jabbah_irc,cell_area_um2,2.43434e+06
jabbah_irc,core_area_um2,6.3886e+06
jabbah_irc,die_area_um2,6.5e+06
jabbah_irc,excepted_endpoints,866
jabbah_irc,exceptions,13
jabbah_irc,hold_slack_ns,0.090358
jabbah_irc,max_delays_ns,8.928
jabbah_irc,period_ns,8.928
jabbah_irc,power_mw,195.557
jabbah_irc,setup_slack_ns,0.192068
jabbah_irc,synth_cells,138918
jabbah_irc,timed_endpoints,99785
jabbah_irc,wire_length_um,7.63766e+06
