name,figure,value
jabbah_irc,bench_latency_cycles,79
jabbah_irc,bench_tones_per_cycle,2
jabbah_irc,cell_area_um2,2.39987e+06
jabbah_irc,core_area_um2,6.3886e+06
jabbah_irc,die_area_um2,6.5e+06
jabbah_irc,excepted_endpoints,891
jabbah_irc,exceptions,13
jabbah_irc,hold_slack_ns,0.040501
jabbah_irc,max_delays_ns,8.928
jabbah_irc,period_ns,8.928
jabbah_irc,power_mw,214.103
jabbah_irc,setup_slack_ns,0.158231
jabbah_irc,synth_cells,136960
jabbah_irc,timed_endpoints,99462
jabbah_irc,wire_length_um,7.40401e+06
