name,figure,value
ide_engine,bench_egress_busy_pct,100
ide_engine,bench_egress_busy_pct_3dw,100
ide_engine,bench_headers3_mac_latency_max,9
ide_engine,bench_mac_latency_max,12
ide_engine,bench_one_stream_mac_latency_max,12
ide_engine,bench_one_stream_n1_busy_pct,100
ide_engine,bench_one_stream_n2_busy_pct,100
ide_engine,bench_workload_mac_latency_max,12
ide_engine,cell_area_um2,2.74789e+06
ide_engine,core_area_um2,4.71842e+06
ide_engine,die_area_um2,4.78103e+06
ide_engine,excepted_endpoints,0
ide_engine,exceptions,4
ide_engine,hold_slack_ns,0.100748
ide_engine,period_ns,8
ide_engine,power_mw,200.716
ide_engine,setup_slack_ns,0.420871
ide_engine,synth_cells,157701
ide_engine,timed_endpoints,79082
ide_engine,wire_length_um,1.38675e+07
ide_tx,bench_egress_busy_pct,100
ide_tx,bench_egress_busy_pct_3dw,100
ide_tx,bench_headers3_mac_latency_max,9
ide_tx,bench_mac_latency_max,12
ide_tx,bench_one_stream_mac_latency_max,12
ide_tx,bench_one_stream_n1_busy_pct,100
ide_tx,bench_one_stream_n2_busy_pct,100
ide_tx,bench_workload_mac_latency_max,12
ide_tx,cell_area_um2,775001
ide_tx,core_area_um2,6.50808e+06
ide_tx,die_area_um2,6.73378e+06
ide_tx,excepted_endpoints,11444
ide_tx,exceptions,16
ide_tx,hold_slack_ns,0.203185
ide_tx,max_delays_ns,8
ide_tx,period_ns,8
ide_tx,power_mw,228.831
ide_tx,setup_slack_ns,0.709155
ide_tx,synth_cells,26050
ide_tx,timed_endpoints,54664
ide_tx,wire_length_um,2.66252e+06
