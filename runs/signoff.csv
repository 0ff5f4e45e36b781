name,figure,value
ufd_engine,bench_expansions_per_cycle,0.278
ufd_engine,bench_window_cycles,415
ufd_engine,cell_area_um2,5265.13
ufd_engine,core_area_um2,15138.9
ufd_engine,die_area_um2,16225.1
ufd_engine,excepted_endpoints,296
ufd_engine,exceptions,11
ufd_engine,hold_slack_ns,-0.009051
ufd_engine,max_delays_ns,1
ufd_engine,period_ns,1.111
ufd_engine,power_mw,61.5646
ufd_engine,setup_slack_ns,-0.018963
ufd_engine,synth_cells,34678
ufd_engine,timed_endpoints,22168
ufd_engine,wire_length_um,253033
