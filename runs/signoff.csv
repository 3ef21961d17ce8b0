name,figure,value
pwt_slice,bench_cycles_per_line,2
pwt_slice,bench_interleave_cycles_per_line,2
pwt_slice,bench_round_trip_cycles,999
pwt_slice,bench_snoop_cycles,7
pwt_slice,bench_snoop_cycles_streaming,7
pwt_slice,bench_streams_cycles_per_line,2
pwt_slice,bench_tags_per_slice,128
pwt_slice,cell_area_um2,4912.63
pwt_slice,core_area_um2,15024.7
pwt_slice,die_area_um2,15605
pwt_slice,excepted_endpoints,0
pwt_slice,exceptions,4
pwt_slice,hold_slack_ns,0.004875
pwt_slice,period_ns,0.941
pwt_slice,power_mw,42.6083
pwt_slice,setup_slack_ns,0.010538
pwt_slice,synth_cells,28136
pwt_slice,timed_endpoints,27836
pwt_slice,wire_length_um,308532
pwt_slice_eco,bench_cycles_per_line,2
pwt_slice_eco,bench_interleave_cycles_per_line,2
pwt_slice_eco,bench_round_trip_cycles,999
pwt_slice_eco,bench_snoop_cycles,7
pwt_slice_eco,bench_snoop_cycles_streaming,7
pwt_slice_eco,bench_streams_cycles_per_line,2
pwt_slice_eco,bench_tags_per_slice,128
pwt_slice_eco,cell_area_um2,5000.98
pwt_slice_eco,core_area_um2,15024.7
pwt_slice_eco,die_area_um2,15605
pwt_slice_eco,excepted_endpoints,0
pwt_slice_eco,exceptions,4
pwt_slice_eco,hold_slack_ns,0.005485
pwt_slice_eco,period_ns,0.941
pwt_slice_eco,power_mw,42.6432
pwt_slice_eco,setup_slack_ns,0.010172
pwt_slice_eco,synth_cells,28579
pwt_slice_eco,timed_endpoints,27858
pwt_slice_eco,wire_length_um,326124
pwt_top,bench_cycles_per_line,2
pwt_top,bench_interleave_cycles_per_line,2
pwt_top,bench_round_trip_cycles,999
pwt_top,bench_snoop_cycles,7
pwt_top,bench_snoop_cycles_streaming,7
pwt_top,bench_streams_cycles_per_line,2
pwt_top,bench_tags_per_slice,128
pwt_top,cell_area_um2,5044.08
pwt_top,core_area_um2,109054
pwt_top,die_area_um2,110532
pwt_top,excepted_endpoints,2502
pwt_top,exceptions,11
pwt_top,hold_slack_ns,0.023788
pwt_top,max_delays_ns,10.941
pwt_top,period_ns,0.941
pwt_top,power_mw,51.577
pwt_top,setup_slack_ns,0.011444
pwt_top,synth_cells,18855
pwt_top,timed_endpoints,27783
pwt_top,tolerated_round_trip_cycles,999
pwt_top,wire_length_um,607391
pwt_top_eco,bench_cycles_per_line,2
pwt_top_eco,bench_interleave_cycles_per_line,2
pwt_top_eco,bench_round_trip_cycles,999
pwt_top_eco,bench_snoop_cycles,7
pwt_top_eco,bench_snoop_cycles_streaming,7
pwt_top_eco,bench_streams_cycles_per_line,2
pwt_top_eco,bench_tags_per_slice,128
pwt_top_eco,cell_area_um2,5044.08
pwt_top_eco,core_area_um2,109054
pwt_top_eco,die_area_um2,110532
pwt_top_eco,excepted_endpoints,2502
pwt_top_eco,exceptions,10
pwt_top_eco,hold_slack_ns,0.023788
pwt_top_eco,max_delays_ns,10.941
pwt_top_eco,period_ns,0.941
pwt_top_eco,power_mw,51.6099
pwt_top_eco,setup_slack_ns,0.011444
pwt_top_eco,synth_cells,18855
pwt_top_eco,timed_endpoints,27791
pwt_top_eco,tolerated_round_trip_cycles,999
pwt_top_eco,wire_length_um,607391
