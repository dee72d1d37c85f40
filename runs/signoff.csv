name,figure,value
spb_part,bench_shuffle_latency_cycles,13
spb_part,bench_warp_instr_per_kcycle,250
spb_part,cell_area_um2,5812.21
spb_part,core_area_um2,15198
spb_part,die_area_um2,15739.5
spb_part,excepted_endpoints,0
spb_part,exceptions,2
spb_part,hold_slack_ns,-0.027531
spb_part,period_ns,1.111
spb_part,power_mw,22.9823
spb_part,setup_slack_ns,-0.02332
spb_part,synth_cells,35275
spb_part,timed_endpoints,26640
spb_part,wire_length_um,299223
