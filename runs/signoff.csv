name,figure,value
nuc,bench_frame_cycles,49436
nuc,bench_latency_cycles,13
nuc,cell_area_um2,657285
nuc,core_area_um2,9.37387e+06
nuc,die_area_um2,9.47886e+06
nuc,excepted_endpoints,628
nuc,exceptions,16
nuc,hold_slack_ns,0.061019
nuc,max_delays_ns,9.708
nuc,period_ns,9.708
nuc,power_mw,28.7411
nuc,setup_slack_ns,1.26448
nuc,synth_cells,25770
nuc,timed_endpoints,60990
nuc,wire_length_um,3.90047e+06
