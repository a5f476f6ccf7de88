name,figure,value
pdi_slice,bench_latency_max_cycles,24
pdi_slice,bench_latency_spread_cycles,0
pdi_slice,bench_prims_per_kcycle,1000
pdi_slice,cell_area_um2,7074.27
pdi_slice,core_area_um2,17081.7
pdi_slice,die_area_um2,17660.2
pdi_slice,excepted_endpoints,0
pdi_slice,exceptions,2
pdi_slice,hold_slack_ns,0.004998
pdi_slice,period_ns,1
pdi_slice,power_mw,30.312
pdi_slice,setup_slack_ns,0.005178
pdi_slice,synth_cells,43991
pdi_slice,timed_endpoints,26766
pdi_slice,wire_length_um,277778
