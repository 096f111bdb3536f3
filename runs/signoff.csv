name,figure,value
tbuf_resolve,bench_fragments_per_cycle,8
tbuf_resolve,bench_holdoff_cycles,260
tbuf_resolve,bench_resolve_cycles,256
tbuf_resolve,cell_area_um2,2897.37
tbuf_resolve,core_area_um2,5370.86
tbuf_resolve,die_area_um2,5565.83
tbuf_resolve,excepted_endpoints,0
tbuf_resolve,exceptions,2
tbuf_resolve,hold_slack_ns,0.005447
tbuf_resolve,period_ns,1.111
tbuf_resolve,power_mw,4.81133
tbuf_resolve,setup_slack_ns,0.007734
tbuf_resolve,synth_cells,15814
tbuf_resolve,timed_endpoints,11386
tbuf_resolve,wire_length_um,90575.8
