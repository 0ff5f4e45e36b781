name,figure,value
ufd_engine,bench_expansions_per_cycle,0.387
ufd_engine,bench_window_cycles,380
ufd_engine,cell_area_um2,5225.56
ufd_engine,core_area_um2,15017.9
ufd_engine,die_area_um2,16099.8
ufd_engine,excepted_endpoints,296
ufd_engine,exceptions,11
ufd_engine,hold_slack_ns,0.005213
ufd_engine,max_delays_ns,1
ufd_engine,period_ns,1.111
ufd_engine,power_mw,61.5647
ufd_engine,setup_slack_ns,0.003371
ufd_engine,synth_cells,33725
ufd_engine,timed_endpoints,22060
ufd_engine,wire_length_um,258162
warta_ufd,bench_expansions_per_cycle,0.387
warta_ufd,bench_window_cycles,380
warta_ufd,cell_area_um2,4366.04
warta_ufd,core_area_um2,176938
warta_ufd,die_area_um2,180853
warta_ufd,excepted_endpoints,744
warta_ufd,exceptions,17
warta_ufd,hold_slack_ns,0.001125
warta_ufd,max_delays_ns,1
warta_ufd,multicycles,3
warta_ufd,period_ns,1.111
warta_ufd,power_mw,496.16
warta_ufd,setup_slack_ns,0.010428
warta_ufd,synth_cells,14298
warta_ufd,timed_endpoints,23798
warta_ufd,wire_length_um,880236
