name,figure,value
burnet_acq,bench_bist_cycles,10256
burnet_acq,bench_pass_cycles,13554
burnet_acq,bench_segments,43
burnet_acq,bench_stream_from_ns,154392
burnet_acq,bench_stream_to_ns,247455
burnet_acq,bench_taps,48
burnet_acq,cell_area_um2,754899
burnet_acq,core_area_um2,2.90304e+06
burnet_acq,die_area_um2,6.12482e+06
burnet_acq,excepted_endpoints,2114
burnet_acq,exceptions,25
burnet_acq,hold_slack_ns,0.08583
burnet_acq,max_delays_ns,7.1428
burnet_acq,multicycles,3
burnet_acq,pass_cycle_margin,30
burnet_acq,period_ns,7.1428
burnet_acq,power_mw,84.5897
burnet_acq,segment_cover,16
burnet_acq,segment_excess,32
burnet_acq,setup_slack_ns,0.596346
burnet_acq,synth_cells,38713
burnet_acq,timed_endpoints,38890
burnet_acq,wire_length_um,2.93713e+06
burnet_acq_150,bench_bist_cycles,10255
burnet_acq_150,bench_pass_cycles,13553
burnet_acq_150,bench_segments,43
burnet_acq_150,bench_stream_from_ns,154389
burnet_acq_150,bench_stream_to_ns,241248
burnet_acq_150,bench_taps,48
burnet_acq_150,cell_area_um2,754899
burnet_acq_150,core_area_um2,2.90304e+06
burnet_acq_150,die_area_um2,6.12482e+06
burnet_acq_150,excepted_endpoints,2114
burnet_acq_150,exceptions,25
burnet_acq_150,hold_slack_ns,0.08583
burnet_acq_150,max_delays_ns,6.6666
burnet_acq_150,multicycles,3
burnet_acq_150,pass_cycle_margin,31
burnet_acq_150,period_ns,6.6666
burnet_acq_150,power_mw,90.6331
burnet_acq_150,segment_cover,16
burnet_acq_150,segment_excess,32
burnet_acq_150,setup_slack_ns,0.120147
burnet_acq_150,synth_cells,38713
burnet_acq_150,timed_endpoints,38890
burnet_acq_150,wire_length_um,2.93713e+06
