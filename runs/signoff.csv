name,figure,value
d2d_slice,bench_fdi_to_rdi_cycles,5
d2d_slice,bench_flits_per_9_cycles_degraded,3
d2d_slice,bench_flits_per_9_cycles_full,4
d2d_slice,bench_rdi_to_fdi_cycles,4
d2d_slice,cell_area_um2,7262.33
d2d_slice,core_area_um2,24880
d2d_slice,die_area_um2,25600
d2d_slice,excepted_endpoints,0
d2d_slice,exceptions,4
d2d_slice,hold_slack_ns,0.002031
d2d_slice,period_ns,0.8888
d2d_slice,power_mw,51.8234
d2d_slice,setup_slack_ns,0.000928
d2d_slice,synth_cells,41123
d2d_slice,timed_endpoints,33643
d2d_slice,wire_length_um,571380
