name,figure,value
sikkim_ddp,bench_header_latency_cycles,21
sikkim_ddp,bench_stream_gbps,229.1
sikkim_ddp,cell_area_um2,24092.5
sikkim_ddp,core_area_um2,75535.8
sikkim_ddp,die_area_um2,76968.3
sikkim_ddp,excepted_endpoints,200
sikkim_ddp,exceptions,11
sikkim_ddp,hold_slack_ns,-0.307834
sikkim_ddp,max_delays_ns,0.853
sikkim_ddp,period_ns,0.853
sikkim_ddp,power_mw,94.5184
sikkim_ddp,setup_slack_ns,-0.3728
sikkim_ddp,synth_cells,126170
sikkim_ddp,timed_endpoints,168177
sikkim_ddp,wire_length_um,1.56869e+06
