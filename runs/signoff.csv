name,figure,value
dfb,bench_channels,64
dfb,bench_intend_latency_clocks,30
dfb,bench_spectrum_clocks,64
dfb,cell_area_um2,439410
dfb,clocks_per_spectrum_channel,1
dfb,core_area_um2,5.6336e+06
dfb,die_area_um2,5.78379e+06
dfb,excepted_endpoints,2624
dfb,exceptions,9
dfb,hold_slack_ns,0.133534
dfb,max_delays_ns,13.3
dfb,period_ns,13.333
dfb,power_mw,113.01
dfb,setup_slack_ns,1.02869
dfb,synth_cells,33602
dfb,timed_endpoints,47390
dfb,wire_length_um,1.98282e+06
dfb-flight,bench_channels,64
dfb-flight,bench_intend_latency_clocks,30
dfb-flight,bench_spectrum_clocks,64
dfb-flight,cell_area_um2,439906
dfb-flight,clocks_per_spectrum_channel,1
dfb-flight,core_area_um2,5.6336e+06
dfb-flight,die_area_um2,5.78379e+06
dfb-flight,eco_changed_cells,144
dfb-flight,excepted_endpoints,2624
dfb-flight,exceptions,9
dfb-flight,hold_slack_ns,0.116742
dfb-flight,max_delays_ns,13.3
dfb-flight,period_ns,13.333
dfb-flight,power_mw,113.024
dfb-flight,setup_slack_ns,1.02239
dfb-flight,synth_cells,33602
dfb-flight,timed_endpoints,47390
dfb-flight,wire_length_um,1.98342e+06
