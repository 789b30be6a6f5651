name,figure,value
ide_engine,bench_egress_busy_pct,51.45
ide_engine,bench_egress_busy_pct_3dw,50.06
ide_engine,bench_headers3_mac_latency_max,9
ide_engine,bench_mac_latency_max,12
ide_engine,bench_one_stream_mac_latency_max,12
ide_engine,bench_one_stream_n1_busy_pct,49.18
ide_engine,bench_one_stream_n2_busy_pct,49.18
ide_engine,bench_workload_mac_latency_max,11
ide_engine,bench_writes_end_ns,80356
ide_engine,bench_writes_start_ns,28660
ide_engine,cell_area_um2,2.50715e+06
ide_engine,core_area_um2,4.44475e+06
ide_engine,die_area_um2,4.50488e+06
ide_engine,excepted_endpoints,0
ide_engine,exceptions,4
ide_engine,hold_slack_ns,0.04662
ide_engine,period_ns,8
ide_engine,power_mw,183.451
ide_engine,setup_slack_ns,0.178666
ide_engine,synth_cells,137905
ide_engine,timed_endpoints,77990
ide_engine,wire_length_um,1.27307e+07
ide_tx,bench_egress_busy_pct,51.45
ide_tx,bench_egress_busy_pct_3dw,50.06
ide_tx,bench_headers3_mac_latency_max,9
ide_tx,bench_mac_latency_max,12
ide_tx,bench_one_stream_mac_latency_max,12
ide_tx,bench_one_stream_n1_busy_pct,49.18
ide_tx,bench_one_stream_n2_busy_pct,49.18
ide_tx,bench_workload_mac_latency_max,11
ide_tx,bench_writes_end_ns,80356
ide_tx,bench_writes_start_ns,28660
ide_tx,cell_area_um2,774315
ide_tx,core_area_um2,5.90697e+06
ide_tx,die_area_um2,6.12206e+06
ide_tx,excepted_endpoints,11496
ide_tx,exceptions,16
ide_tx,hold_slack_ns,0.198522
ide_tx,max_delays_ns,8
ide_tx,period_ns,8
ide_tx,power_mw,211.518
ide_tx,setup_slack_ns,0.385298
ide_tx,synth_cells,26913
ide_tx,timed_endpoints,54922
ide_tx,wire_length_um,2.41406e+06
