name,figure,value
sikkim_ddp,bench_header_latency_cycles,20
sikkim_ddp,bench_peak_traffic_end_ns,8544.93
sikkim_ddp,bench_peak_traffic_start_ns,5126.96
sikkim_ddp,bench_stream_gbps,227.4
sikkim_ddp,cell_area_um2,27492.2
sikkim_ddp,core_area_um2,75535.8
sikkim_ddp,die_area_um2,76968.3
sikkim_ddp,excepted_endpoints,728
sikkim_ddp,exceptions,15
sikkim_ddp,hold_slack_ns,-0.004874
sikkim_ddp,max_delays_ns,10.853
sikkim_ddp,period_ns,0.853
sikkim_ddp,power_mw,116.145
sikkim_ddp,setup_slack_ns,-0.02766
sikkim_ddp,synth_cells,154365
sikkim_ddp,timed_endpoints,190478
sikkim_ddp,wire_length_um,1.70969e+06
