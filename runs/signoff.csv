name,figure,value
pdi_slice,bench_latency_max_cycles,24
pdi_slice,bench_latency_spread_cycles,0
pdi_slice,bench_prims_per_kcycle,1000
pdi_slice,cell_area_um2,7218.32
pdi_slice,core_area_um2,17356
pdi_slice,die_area_um2,17929.9
pdi_slice,excepted_endpoints,0
pdi_slice,exceptions,1
pdi_slice,hold_slack_ns,0.003968
pdi_slice,period_ns,1
pdi_slice,power_mw,33.7189
pdi_slice,setup_slack_ns,0.00356
pdi_slice,synth_cells,43454
pdi_slice,timed_endpoints,34125
pdi_slice,wire_length_um,273097
pdi_top,bench_latency_max_cycles,24
pdi_top,bench_latency_spread_cycles,0
pdi_top,bench_prims_per_kcycle,1000
pdi_top,cell_area_um2,5583.08
pdi_top,core_area_um2,182324
pdi_top,die_area_um2,184030
pdi_top,excepted_endpoints,2232
pdi_top,exceptions,16
pdi_top,hold_slack_ns,0.0022
pdi_top,max_delays_ns,1
pdi_top,multicycles,3
pdi_top,period_ns,1
pdi_top,power_mw,145.833
pdi_top,setup_slack_ns,0.002003
pdi_top,synth_cells,19223
pdi_top,timed_endpoints,28404
pdi_top,wire_length_um,892689
