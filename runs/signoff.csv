name,figure,value
dfb,bench_channels,64
dfb,bench_intend_latency_clocks,30
dfb,bench_spectrum_clocks,64
dfb,cell_area_um2,489672
dfb,clocks_per_spectrum_channel,1
dfb,core_area_um2,5.6336e+06
dfb,die_area_um2,5.78379e+06
dfb,excepted_endpoints,2572
dfb,exceptions,9
dfb,hold_slack_ns,0.142622
dfb,max_delays_ns,11.1
dfb,period_ns,13.333
dfb,power_mw,116.693
dfb,setup_slack_ns,3.31802
dfb,synth_cells,36821
dfb,timed_endpoints,47334
dfb,wire_length_um,2.04251e+06
dfb-90,bench_channels,64
dfb-90,bench_intend_latency_clocks,30
dfb-90,bench_spectrum_clocks,64
dfb-90,cell_area_um2,489672
dfb-90,clocks_per_spectrum_channel,1
dfb-90,core_area_um2,5.6336e+06
dfb-90,die_area_um2,5.78379e+06
dfb-90,excepted_endpoints,2572
dfb-90,exceptions,9
dfb-90,hold_slack_ns,0.142622
dfb-90,max_delays_ns,11.1
dfb-90,period_ns,11.111
dfb-90,power_mw,138.885
dfb-90,setup_slack_ns,1.94749
dfb-90,synth_cells,36821
dfb-90,timed_endpoints,47334
dfb-90,wire_length_um,2.04251e+06
dfb-flight,bench_channels,64
dfb-flight,bench_intend_latency_clocks,30
dfb-flight,bench_spectrum_clocks,64
dfb-flight,cell_area_um2,489830
dfb-flight,clocks_per_spectrum_channel,1
dfb-flight,core_area_um2,5.6336e+06
dfb-flight,die_area_um2,5.78379e+06
dfb-flight,eco_changed_cells,56
dfb-flight,excepted_endpoints,2572
dfb-flight,exceptions,9
dfb-flight,hold_slack_ns,0.122622
dfb-flight,max_delays_ns,11.1
dfb-flight,period_ns,13.333
dfb-flight,power_mw,116.697
dfb-flight,setup_slack_ns,3.31436
dfb-flight,synth_cells,36821
dfb-flight,timed_endpoints,47334
dfb-flight,wire_length_um,2.04275e+06
dfb32,bench_channels,32
dfb32,bench_intend_latency_clocks,29
dfb32,bench_spectrum_clocks,32
dfb32,cell_area_um2,399419
dfb32,clocks_per_spectrum_channel,1
dfb32,core_area_um2,4.64852e+06
dfb32,die_area_um2,4.78819e+06
dfb32,excepted_endpoints,2550
dfb32,exceptions,9
dfb32,hold_slack_ns,0.134529
dfb32,max_delays_ns,11.1
dfb32,period_ns,13.333
dfb32,power_mw,102.596
dfb32,setup_slack_ns,2.80858
dfb32,synth_cells,31363
dfb32,timed_endpoints,37661
dfb32,wire_length_um,1.73666e+06
