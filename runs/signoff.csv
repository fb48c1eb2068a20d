name,figure,value
nuc,bench_frame_cycles,49436
nuc,bench_latency_cycles,13
nuc,cell_area_um2,638063
nuc,core_area_um2,9.37387e+06
nuc,die_area_um2,9.47886e+06
nuc,excepted_endpoints,628
nuc,exceptions,16
nuc,hold_slack_ns,0.099317
nuc,max_delays_ns,9.708
nuc,period_ns,9.708
nuc,power_mw,28.7746
nuc,setup_slack_ns,0.938375
nuc,synth_cells,23292
nuc,timed_endpoints,58393
nuc,wire_length_um,3.87792e+06
nuc_120,bench_frame_cycles,49436
nuc_120,bench_latency_cycles,13
nuc_120,cell_area_um2,638063
nuc_120,core_area_um2,9.37387e+06
nuc_120,die_area_um2,9.47886e+06
nuc_120,excepted_endpoints,628
nuc_120,exceptions,16
nuc_120,hold_slack_ns,0.099317
nuc_120,max_delays_ns,8.333
nuc_120,period_ns,8.333
nuc_120,power_mw,33.4054
nuc_120,setup_slack_ns,0.113375
nuc_120,synth_cells,23292
nuc_120,timed_endpoints,58393
nuc_120,wire_length_um,3.87792e+06
nuc_compact,bench_frame_cycles,49436
nuc_compact,bench_latency_cycles,13
nuc_compact,cell_area_um2,538289
nuc_compact,core_area_um2,8.67777e+06
nuc_compact,die_area_um2,8.77879e+06
nuc_compact,excepted_endpoints,628
nuc_compact,exceptions,16
nuc_compact,hold_slack_ns,0.050013
nuc_compact,max_delays_ns,9.708
nuc_compact,period_ns,9.708
nuc_compact,power_mw,27.0404
nuc_compact,setup_slack_ns,1.21538
nuc_compact,synth_cells,21285
nuc_compact,timed_endpoints,46835
nuc_compact,wire_length_um,2.3804e+06
