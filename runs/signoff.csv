name,figure,value
wrangel_tlc,bench_fifo_overflows,0
wrangel_tlc,bench_latency_smp_cycles,35
wrangel_tlc,bench_smp_cycles_per_sample,4
wrangel_tlc,bench_solve_est_cycles,1383
wrangel_tlc,cell_area_um2,17790.1
wrangel_tlc,core_area_um2,38241.3
wrangel_tlc,die_area_um2,40170.5
wrangel_tlc,excepted_endpoints,17168
wrangel_tlc,exceptions,48
wrangel_tlc,hold_slack_ns,0.005615
wrangel_tlc,max_delays_ns,16.9061
wrangel_tlc,period_ns,1.01725
wrangel_tlc,power_mw,65.7527
wrangel_tlc,setup_slack_ns,0.014752
wrangel_tlc,synth_cells,120255
wrangel_tlc,timed_endpoints,102518
wrangel_tlc,wire_length_um,569481
