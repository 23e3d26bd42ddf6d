name,figure,value
dfb,bench_channels,64
dfb,bench_intend_latency_clocks,30
dfb,bench_spectrum_clocks,64
dfb,cell_area_um2,449833
dfb,clocks_per_spectrum_channel,1
dfb,core_area_um2,5.6336e+06
dfb,die_area_um2,5.78379e+06
dfb,excepted_endpoints,2624
dfb,exceptions,9
dfb,hold_slack_ns,0.137516
dfb,max_delays_ns,13.3
dfb,period_ns,13.333
dfb,power_mw,113.614
dfb,setup_slack_ns,1.29726
dfb,synth_cells,33602
dfb,timed_endpoints,47390
dfb,wire_length_um,1.98688e+06
dfb-flight,bench_channels,64
dfb-flight,bench_intend_latency_clocks,30
dfb-flight,bench_spectrum_clocks,64
dfb-flight,cell_area_um2,449938
dfb-flight,clocks_per_spectrum_channel,1
dfb-flight,core_area_um2,5.6336e+06
dfb-flight,die_area_um2,5.78379e+06
dfb-flight,eco_changed_cells,28
dfb-flight,excepted_endpoints,2624
dfb-flight,exceptions,9
dfb-flight,hold_slack_ns,0.08299
dfb-flight,max_delays_ns,13.3
dfb-flight,period_ns,13.333
dfb-flight,power_mw,113.617
dfb-flight,setup_slack_ns,1.29726
dfb-flight,synth_cells,33602
dfb-flight,timed_endpoints,47390
dfb-flight,wire_length_um,1.98695e+06
