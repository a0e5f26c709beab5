name,figure,value
alabama_ldp,bench_init_clear_end_ns,13541
alabama_ldp,bench_init_clear_start_ns,470
alabama_ldp,bench_lost_events,0
alabama_ldp,bench_readout_cycles,28812
alabama_ldp,bench_virus_events_end_ns,306899
alabama_ldp,bench_virus_events_start_ns,106899
alabama_ldp,bench_virus_readout_end_ns,365370
alabama_ldp,bench_virus_readout_start_ns,120232
alabama_ldp,cell_area_um2,955683
alabama_ldp,core_area_um2,4.75464e+06
alabama_ldp,die_area_um2,8.1842e+06
alabama_ldp,excepted_endpoints,3520
alabama_ldp,exceptions,27
alabama_ldp,hold_slack_ns,0.106516
alabama_ldp,max_delays_ns,8.5
alabama_ldp,period_ns,8.51
alabama_ldp,power_mw,77.8848
alabama_ldp,setup_slack_ns,0.449954
alabama_ldp,synth_cells,40583
alabama_ldp,timed_endpoints,53332
alabama_ldp,wire_length_um,3.72883e+06
