name,figure,value
tbuf,bench_fragments_per_cycle,8
tbuf,bench_holdoff_cycles,260
tbuf,bench_resolve_cycles,256
tbuf,cell_area_um2,2635.98
tbuf,core_area_um2,53069.3
tbuf,die_area_um2,53596.3
tbuf,excepted_endpoints,36
tbuf,exceptions,12
tbuf,hold_slack_ns,0.00207
tbuf,max_delays_ns,11.111
tbuf,period_ns,1.111
tbuf,power_mw,344.122
tbuf,setup_slack_ns,0.012588
tbuf,synth_cells,10285
tbuf,timed_endpoints,25170
tbuf,wire_length_um,255475
tbuf_bank,bench_fragments_per_cycle,8
tbuf_bank,bench_holdoff_cycles,260
tbuf_bank,bench_resolve_cycles,256
tbuf_bank,cell_area_um2,2524.5
tbuf_bank,core_area_um2,9247.86
tbuf_bank,die_area_um2,9469.3
tbuf_bank,excepted_endpoints,0
tbuf_bank,exceptions,2
tbuf_bank,hold_slack_ns,0.002377
tbuf_bank,period_ns,1.111
tbuf_bank,power_mw,83.6604
tbuf_bank,setup_slack_ns,0.01321
tbuf_bank,synth_cells,14315
tbuf_bank,timed_endpoints,12999
tbuf_bank,wire_length_um,142191
tbuf_eco,bench_fragments_per_cycle,8
tbuf_eco,bench_holdoff_cycles,260
tbuf_eco,bench_resolve_cycles,256
tbuf_eco,cell_area_um2,2639.34
tbuf_eco,core_area_um2,53069.3
tbuf_eco,die_area_um2,53596.3
tbuf_eco,excepted_endpoints,36
tbuf_eco,exceptions,12
tbuf_eco,hold_slack_ns,0.0036
tbuf_eco,max_delays_ns,11.111
tbuf_eco,period_ns,1.111
tbuf_eco,power_mw,344.063
tbuf_eco,setup_slack_ns,0.010544
tbuf_eco,synth_cells,10281
tbuf_eco,timed_endpoints,25158
tbuf_eco,wire_length_um,257111
tbuf_resolve,bench_fragments_per_cycle,8
tbuf_resolve,bench_holdoff_cycles,260
tbuf_resolve,bench_resolve_cycles,256
tbuf_resolve,cell_area_um2,2837.14
tbuf_resolve,core_area_um2,5370.86
tbuf_resolve,die_area_um2,5565.83
tbuf_resolve,excepted_endpoints,0
tbuf_resolve,exceptions,2
tbuf_resolve,hold_slack_ns,0.00554
tbuf_resolve,period_ns,1.111
tbuf_resolve,power_mw,4.74485
tbuf_resolve,setup_slack_ns,0.014561
tbuf_resolve,synth_cells,15814
tbuf_resolve,timed_endpoints,11400
tbuf_resolve,wire_length_um,83735.6
