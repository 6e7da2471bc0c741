name,figure,value
burnet_acq,bench_pass_cycles,13554
burnet_acq,bench_segments,43
burnet_acq,bench_stream_from_ns,154392
burnet_acq,bench_stream_to_ns,247455
burnet_acq,bench_taps,48
burnet_acq,cell_area_um2,712740
burnet_acq,core_area_um2,2.90304e+06
burnet_acq,die_area_um2,6.12482e+06
burnet_acq,excepted_endpoints,2114
burnet_acq,exceptions,25
burnet_acq,hold_slack_ns,0.057177
burnet_acq,max_delays_ns,7.1428
burnet_acq,multicycles,3
burnet_acq,pass_cycle_margin,30
burnet_acq,period_ns,7.1428
burnet_acq,power_mw,83.4089
burnet_acq,segment_cover,16
burnet_acq,segment_excess,32
burnet_acq,setup_slack_ns,0.144393
burnet_acq,synth_cells,38464
burnet_acq,timed_endpoints,38886
burnet_acq,wire_length_um,2.72242e+06
