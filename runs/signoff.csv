name,figure,value
kingklip_rxq,bench_command_latency_cycles,8
kingklip_rxq,bench_frame_interval_cycles,2
kingklip_rxq,cell_area_um2,20137.9
kingklip_rxq,core_area_um2,57744.1
kingklip_rxq,die_area_um2,60358
kingklip_rxq,excepted_endpoints,68
kingklip_rxq,exceptions,6
kingklip_rxq,hold_slack_ns,0.003635
kingklip_rxq,max_delays_ns,1.176
kingklip_rxq,period_ns,1.176
kingklip_rxq,power_mw,86.337
kingklip_rxq,setup_slack_ns,0.000492
kingklip_rxq,synth_cells,132343
kingklip_rxq,timed_endpoints,85146
kingklip_rxq,wire_length_um,1.71363e+06
