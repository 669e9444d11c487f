name,figure,value
mmu,bench_cycles,3238
mmu,bench_hit_throughput,1
mmu,bench_hit_window_end_ns,25920
mmu,bench_hit_window_start_ns,16073
mmu,bench_main_hit_latency_cycles,8
mmu,cell_area_um2,1.65687e+06
mmu,core_area_um2,7.79625e+06
mmu,die_area_um2,7.91519e+06
mmu,excepted_endpoints,59868
mmu,exceptions,8
mmu,hold_slack_ns,0.087419
mmu,max_delays_ns,49.615
mmu,outline_ratio,1.25037
mmu,period_ns,9.615
mmu,power_mw,285.62
mmu,setup_slack_ns,0.166057
mmu,synth_cells,97637
mmu,timed_endpoints,157507
mmu,wire_length_um,1.08356e+07
mmu-overflow,bench_cycles,3238
mmu-overflow,bench_hit_throughput,1
mmu-overflow,bench_hit_window_end_ns,25920
mmu-overflow,bench_hit_window_start_ns,16073
mmu-overflow,bench_main_hit_latency_cycles,8
mmu-overflow,cell_area_um2,1.65769e+06
mmu-overflow,core_area_um2,7.79625e+06
mmu-overflow,die_area_um2,7.91519e+06
mmu-overflow,eco_cells,153
mmu-overflow,excepted_endpoints,59886
mmu-overflow,exceptions,8
mmu-overflow,hold_slack_ns,0.087451
mmu-overflow,max_delays_ns,49.615
mmu-overflow,outline_ratio,1.25037
mmu-overflow,period_ns,9.615
mmu-overflow,power_mw,285.641
mmu-overflow,setup_slack_ns,0.165747
mmu-overflow,synth_cells,97075
mmu-overflow,timed_endpoints,157536
mmu-overflow,wire_length_um,1.08524e+07
mmu-reclaim,bench_cycles,3238
mmu-reclaim,bench_hit_throughput,1
mmu-reclaim,bench_hit_window_end_ns,25920
mmu-reclaim,bench_hit_window_start_ns,16073
mmu-reclaim,bench_main_hit_latency_cycles,8
mmu-reclaim,cell_area_um2,1.61221e+06
mmu-reclaim,core_area_um2,7.79625e+06
mmu-reclaim,die_area_um2,7.91519e+06
mmu-reclaim,eco_cells,324
mmu-reclaim,excepted_endpoints,59338
mmu-reclaim,exceptions,8
mmu-reclaim,hold_slack_ns,0.107126
mmu-reclaim,max_delays_ns,49.615
mmu-reclaim,outline_ratio,1.25037
mmu-reclaim,period_ns,9.615
mmu-reclaim,power_mw,281.25
mmu-reclaim,setup_slack_ns,0.171523
mmu-reclaim,synth_cells,96585
mmu-reclaim,timed_endpoints,155815
mmu-reclaim,wire_length_um,1.06682e+07
