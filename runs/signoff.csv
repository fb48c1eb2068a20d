name,figure,value
nuc,bench_frame_cycles,49436
nuc,bench_latency_cycles,13
nuc,cell_area_um2,707043
nuc,core_area_um2,9.37387e+06
nuc,die_area_um2,9.47886e+06
nuc,excepted_endpoints,628
nuc,exceptions,16
nuc,hold_slack_ns,0.025975
nuc,max_delays_ns,9.708
nuc,period_ns,9.708
nuc,power_mw,32.6464
nuc,setup_slack_ns,1.25794
nuc,synth_cells,27426
nuc,timed_endpoints,60922
nuc,wire_length_um,4.02181e+06
nuc_eco1,bench_frame_cycles,49436
nuc_eco1,bench_latency_cycles,13
nuc_eco1,cell_area_um2,707043
nuc_eco1,core_area_um2,9.37387e+06
nuc_eco1,die_area_um2,9.47886e+06
nuc_eco1,excepted_endpoints,628
nuc_eco1,exceptions,16
nuc_eco1,hold_slack_ns,0.026001
nuc_eco1,max_delays_ns,9.708
nuc_eco1,period_ns,9.708
nuc_eco1,power_mw,32.6476
nuc_eco1,setup_slack_ns,1.25794
nuc_eco1,synth_cells,27359
nuc_eco1,timed_endpoints,60922
nuc_eco1,wire_length_um,4.02643e+06
