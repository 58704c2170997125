name,figure,value
rxb_port,bench_cycles,6874
rxb_port,bench_read_latency_core_cycles,12
rxb_port,bench_read_words_per_kcycle,1000
rxb_port,bench_write_words_per_kcycle,1000
rxb_port,cell_area_um2,2555.92
rxb_port,core_area_um2,3834.6
rxb_port,die_area_um2,4049.16
rxb_port,excepted_endpoints,1032
rxb_port,exceptions,17
rxb_port,hold_slack_ns,0.004648
rxb_port,max_delays_ns,2.17084
rxb_port,period_ns,0.84175
rxb_port,power_mw,5.90129
rxb_port,setup_slack_ns,0.015478
rxb_port,synth_cells,9516
rxb_port,timed_endpoints,20004
rxb_port,wire_length_um,80686.2
rxb_port_fast,bench_cycles,6875
rxb_port_fast,bench_read_latency_core_cycles,12
rxb_port_fast,bench_read_words_per_kcycle,1000
rxb_port_fast,bench_write_words_per_kcycle,1000
rxb_port_fast,cell_area_um2,2543.5
rxb_port_fast,core_area_um2,3834.6
rxb_port_fast,die_area_um2,4049.16
rxb_port_fast,excepted_endpoints,1032
rxb_port_fast,exceptions,17
rxb_port_fast,hold_slack_ns,0.006059
rxb_port_fast,max_delays_ns,1.97367
rxb_port_fast,period_ns,0.765228
rxb_port_fast,power_mw,6.54334
rxb_port_fast,setup_slack_ns,0.022297
rxb_port_fast,synth_cells,9546
rxb_port_fast,timed_endpoints,20004
rxb_port_fast,wire_length_um,80600.6
rxb_top,bench_cycles,6874
rxb_top,bench_read_latency_core_cycles,12
rxb_top,bench_read_words_per_kcycle,1000
rxb_top,bench_write_words_per_kcycle,1000
rxb_top,cell_area_um2,2772.75
rxb_top,core_area_um2,99506.9
rxb_top,die_area_um2,100355
rxb_top,excepted_endpoints,1100
rxb_top,exceptions,13
rxb_top,hold_slack_ns,0.007233
rxb_top,max_delays_ns,4.25084
rxb_top,period_ns,0.84175
rxb_top,power_mw,129.442
rxb_top,setup_slack_ns,0.032664
rxb_top,synth_cells,11776
rxb_top,timed_endpoints,23404
rxb_top,wire_length_um,533979
rxb_top_fast,bench_cycles,6875
rxb_top_fast,bench_read_latency_core_cycles,12
rxb_top_fast,bench_read_words_per_kcycle,1000
rxb_top_fast,bench_write_words_per_kcycle,1000
rxb_top_fast,cell_area_um2,2747.35
rxb_top_fast,core_area_um2,99506.9
rxb_top_fast,die_area_um2,100355
rxb_top_fast,excepted_endpoints,1100
rxb_top_fast,exceptions,13
rxb_top_fast,hold_slack_ns,0.007163
rxb_top_fast,max_delays_ns,4.09167
rxb_top_fast,period_ns,0.765228
rxb_top_fast,power_mw,142.048
rxb_top_fast,setup_slack_ns,0.009468
rxb_top_fast,synth_cells,11775
rxb_top_fast,timed_endpoints,23404
rxb_top_fast,wire_length_um,527725
