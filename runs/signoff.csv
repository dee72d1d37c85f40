name,figure,value
spb,bench_shuffle_latency_cycles,13
spb,bench_warp_instr_per_kcycle,250
spb,cell_area_um2,4262.2
spb,core_area_um2,86471.5
spb,die_area_um2,87759.9
spb,excepted_endpoints,12
spb,exceptions,4
spb,hold_slack_ns,0.005304
spb,max_delays_ns,1.111
spb,period_ns,1.111
spb,power_mw,105.27
spb,setup_slack_ns,0.049103
spb,synth_cells,23674
spb,timed_endpoints,22982
spb,wire_length_um,364564
spb_part,bench_shuffle_latency_cycles,13
spb_part,bench_warp_instr_per_kcycle,250
spb_part,cell_area_um2,6022.62
spb_part,core_area_um2,15198
spb_part,die_area_um2,15739.5
spb_part,excepted_endpoints,0
spb_part,exceptions,2
spb_part,hold_slack_ns,0.005865
spb_part,period_ns,1.111
spb_part,power_mw,23.0387
spb_part,setup_slack_ns,0.010794
spb_part,synth_cells,35295
spb_part,timed_endpoints,26644
spb_part,wire_length_um,286022
