name,figure,value
bobbinet,bench_bist_cycles,15423
bobbinet,bench_frame_cycles,4096
bobbinet,bench_lanes,4
bobbinet,bench_latency_cycles,4155
bobbinet,bench_workload_end_ns,1.24718e+07
bobbinet,bench_workload_start_ns,1.22295e+07
bobbinet,cell_area_um2,815869
bobbinet,core_area_um2,3.41588e+06
bobbinet,die_area_um2,6.76e+06
bobbinet,excepted_endpoints,10048
bobbinet,exceptions,34
bobbinet,frame_cycles_times_lanes,16384
bobbinet,hold_slack_ns,0.031953
bobbinet,latency_beyond_frame_cycles,59
bobbinet,max_delays_ns,48.333
bobbinet,multicycles,3
bobbinet,period_ns,8.333
bobbinet,power_mw,38.3345
bobbinet,setup_slack_ns,-0.506094
bobbinet,synth_cells,35679
bobbinet,timed_endpoints,96276
bobbinet,wire_length_um,3.64729e+06
