name,figure,value
rxb_port,bench_cycles,6874
rxb_port,bench_read_latency_core_cycles,12
rxb_port,bench_read_words_per_kcycle,1000
rxb_port,bench_write_words_per_kcycle,1000
rxb_port,cell_area_um2,2535.35
rxb_port,core_area_um2,3834.6
rxb_port,die_area_um2,4049.16
rxb_port,excepted_endpoints,1035
rxb_port,exceptions,17
rxb_port,hold_slack_ns,0.001862
rxb_port,max_delays_ns,2.17084
rxb_port,period_ns,0.84175
rxb_port,power_mw,5.86846
rxb_port,setup_slack_ns,0.015535
rxb_port,synth_cells,9526
rxb_port,timed_endpoints,20012
rxb_port,wire_length_um,80251.4
rxb_port_fast,bench_cycles,6875
rxb_port_fast,bench_read_latency_core_cycles,12
rxb_port_fast,bench_read_words_per_kcycle,1000
rxb_port_fast,bench_write_words_per_kcycle,1000
rxb_port_fast,cell_area_um2,2555.25
rxb_port_fast,core_area_um2,3834.6
rxb_port_fast,die_area_um2,4049.16
rxb_port_fast,excepted_endpoints,1035
rxb_port_fast,exceptions,17
rxb_port_fast,hold_slack_ns,0.004732
rxb_port_fast,max_delays_ns,1.97367
rxb_port_fast,period_ns,0.765228
rxb_port_fast,power_mw,6.63471
rxb_port_fast,setup_slack_ns,0.015909
rxb_port_fast,synth_cells,9556
rxb_port_fast,timed_endpoints,20012
rxb_port_fast,wire_length_um,81784.8
rxb_top,bench_cycles,6874
rxb_top,bench_read_latency_core_cycles,12
rxb_top,bench_read_words_per_kcycle,1000
rxb_top,bench_write_words_per_kcycle,1000
rxb_top,cell_area_um2,2738.87
rxb_top,core_area_um2,99506.9
rxb_top,die_area_um2,100355
rxb_top,excepted_endpoints,1100
rxb_top,exceptions,13
rxb_top,hold_slack_ns,0.007996
rxb_top,max_delays_ns,4.25084
rxb_top,period_ns,0.84175
rxb_top,power_mw,129.071
rxb_top,setup_slack_ns,0.030441
rxb_top,synth_cells,11863
rxb_top,timed_endpoints,23410
rxb_top,wire_length_um,513349
rxb_top_fast,bench_cycles,6875
rxb_top_fast,bench_read_latency_core_cycles,12
rxb_top_fast,bench_read_words_per_kcycle,1000
rxb_top_fast,bench_write_words_per_kcycle,1000
rxb_top_fast,cell_area_um2,2813.15
rxb_top_fast,core_area_um2,99506.9
rxb_top_fast,die_area_um2,100355
rxb_top_fast,excepted_endpoints,1100
rxb_top_fast,exceptions,13
rxb_top_fast,hold_slack_ns,0.008382
rxb_top_fast,max_delays_ns,4.09167
rxb_top_fast,period_ns,0.765228
rxb_top_fast,power_mw,142.578
rxb_top_fast,setup_slack_ns,0.009823
rxb_top_fast,synth_cells,11879
rxb_top_fast,timed_endpoints,23410
rxb_top_fast,wire_length_um,529986
