name,figure,value
uplink_port,bench_cycles,5939
uplink_port,bench_downlink_accept_pct,100
uplink_port,bench_incast_sweep_worst_wait,295
uplink_port,bench_light_load_gap5_worst_wait,85
uplink_port,bench_light_load_gap7_worst_wait,74
uplink_port,bench_queue_line_rate_pct,100
uplink_port,bench_store_fill_accept_pct,100
uplink_port,bench_uplink_line_rate_pct,100
uplink_port,bench_workload_end_ns,1587.9
uplink_port,bench_workload_start_ns,546.5
uplink_port,cell_area_um2,15258.3
uplink_port,core_area_um2,96786.6
uplink_port,die_area_um2,98286.9
uplink_port,excepted_endpoints,64
uplink_port,exceptions,6
uplink_port,hold_slack_ns,0.006835
uplink_port,period_ns,0.6779
uplink_port,power_mw,173.514
uplink_port,setup_slack_ns,0.005437
uplink_port,synth_cells,72746
uplink_port,timed_endpoints,169133
uplink_port,wire_length_um,1.08178e+06
voq_group,bench_cycles,5939
voq_group,bench_downlink_accept_pct,100
voq_group,bench_incast_sweep_worst_wait,295
voq_group,bench_light_load_gap5_worst_wait,85
voq_group,bench_light_load_gap7_worst_wait,74
voq_group,bench_queue_line_rate_pct,100
voq_group,bench_store_fill_accept_pct,100
voq_group,bench_uplink_line_rate_pct,100
voq_group,bench_workload_end_ns,1587.9
voq_group,bench_workload_start_ns,546.5
voq_group,cell_area_um2,23813.4
voq_group,core_area_um2,501336
voq_group,die_area_um2,504439
voq_group,excepted_endpoints,4764
voq_group,exceptions,17
voq_group,hold_slack_ns,0.000115
voq_group,max_delays_ns,5.0137
voq_group,period_ns,0.6779
voq_group,power_mw,880.499
voq_group,setup_slack_ns,-0.363027
voq_group,synth_cells,74361
voq_group,timed_endpoints,185512
voq_group,wire_length_um,3.45996e+06
