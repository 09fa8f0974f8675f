name,figure,value
hanover_lq,bench_alloc_per_kcycle,4000
hanover_lq,bench_complete_per_kcycle,2000
hanover_lq,bench_cycles,4413
hanover_lq,bench_idle_end_ns,2328.2
hanover_lq,bench_idle_start_ns,106.2
hanover_lq,bench_retire_per_kcycle,4000
hanover_lq,bench_snoop_flush_cycles,5
hanover_lq,bench_snoop_per_kcycle,1000
hanover_lq,bench_virus_end_ns,4600.1
hanover_lq,bench_virus_min_occupancy,52
hanover_lq,bench_virus_start_ns,156.1
hanover_lq,cell_area_um2,11211.1
hanover_lq,core_area_um2,23770.7
hanover_lq,die_area_um2,25158.7
hanover_lq,excepted_endpoints,1150
hanover_lq,exceptions,22
hanover_lq,hold_slack_ns,0.004911
hanover_lq,max_delays_ns,3.333
hanover_lq,period_ns,1.111
hanover_lq,power_mw,81.7132
hanover_lq,setup_slack_ns,0.008088
hanover_lq,synth_cells,70392
hanover_lq,timed_endpoints,35748
hanover_lq,wire_length_um,977219
