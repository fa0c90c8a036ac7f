name,figure,value
lsu_bank,bench_cycles,6071
lsu_bank,bench_halflines_per_kcycle,1000
lsu_bank,bench_hit_latency_cycles,13
lsu_bank,cell_area_um2,10739.5
lsu_bank,core_area_um2,26485.4
lsu_bank,die_area_um2,27200.4
lsu_bank,excepted_endpoints,0
lsu_bank,exceptions,8
lsu_bank,hold_slack_ns,0.002722
lsu_bank,period_ns,0.909
lsu_bank,power_mw,32.2423
lsu_bank,setup_slack_ns,0
lsu_bank,synth_cells,50814
lsu_bank,timed_endpoints,129696
lsu_bank,wire_length_um,610599
lsu_top,bench_cycles,6071
lsu_top,bench_halflines_per_kcycle,1000
lsu_top,bench_hit_latency_cycles,13
lsu_top,cell_area_um2,13038.3
lsu_top,core_area_um2,435445
lsu_top,die_area_um2,435445
lsu_top,excepted_endpoints,1944
lsu_top,exceptions,27
lsu_top,hold_slack_ns,0.001336
lsu_top,max_delays_ns,56.363
lsu_top,period_ns,0.909
lsu_top,power_mw,324.582
lsu_top,setup_slack_ns,0.002895
lsu_top,synth_cells,38306
lsu_top,timed_endpoints,142460
lsu_top,wire_length_um,3.07168e+06
