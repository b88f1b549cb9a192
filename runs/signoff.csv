name,figure,value
kingklip_rxq,bench_command_latency_cycles,8
kingklip_rxq,bench_frame_interval_cycles,2
kingklip_rxq,cell_area_um2,20907.6
kingklip_rxq,core_area_um2,56710.7
kingklip_rxq,die_area_um2,59301.2
kingklip_rxq,excepted_endpoints,68
kingklip_rxq,exceptions,6
kingklip_rxq,hold_slack_ns,0.00316
kingklip_rxq,max_delays_ns,1.176
kingklip_rxq,period_ns,1.176
kingklip_rxq,power_mw,86.3293
kingklip_rxq,setup_slack_ns,0.000735
kingklip_rxq,synth_cells,140731
kingklip_rxq,timed_endpoints,87412
kingklip_rxq,wire_length_um,1.63095e+06
