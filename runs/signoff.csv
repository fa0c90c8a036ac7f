name,figure,value
lsu_bank,bench_cycles,6060
lsu_bank,bench_halflines_per_kcycle,1000
lsu_bank,bench_hit_latency_cycles,13
lsu_bank,cell_area_um2,10735.7
lsu_bank,core_area_um2,26485.4
lsu_bank,die_area_um2,27200.4
lsu_bank,excepted_endpoints,0
lsu_bank,exceptions,8
lsu_bank,hold_slack_ns,0.00286
lsu_bank,period_ns,0.909
lsu_bank,power_mw,32.2412
lsu_bank,setup_slack_ns,0
lsu_bank,synth_cells,50814
lsu_bank,timed_endpoints,129696
lsu_bank,wire_length_um,610716
