name,figure,value
tls_record_engine,bench_cipher_latency_cycles,5
tls_record_engine,bench_cipher_latency_min_cycles,5
tls_record_engine,bench_cycles_per_block,4
tls_record_engine,bench_tag_latency_cycles,15
tls_record_engine,bench_tag_latency_min_cycles,15
tls_record_engine,cell_area_um2,10635.8
tls_record_engine,cipher_latency_spread,0
tls_record_engine,core_area_um2,35673.4
tls_record_engine,die_area_um2,37287.8
tls_record_engine,excepted_endpoints,1722
tls_record_engine,exceptions,20
tls_record_engine,hold_slack_ns,0.006676
tls_record_engine,max_delays_ns,1
tls_record_engine,period_ns,1
tls_record_engine,power_mw,74.8927
tls_record_engine,setup_slack_ns,0.007428
tls_record_engine,synth_cells,65195
tls_record_engine,tag_latency_spread,0
tls_record_engine,timed_endpoints,45559
tls_record_engine,wire_length_um,575677
tls_record_engine_release12,bench_cipher_latency_cycles,5
tls_record_engine_release12,bench_cipher_latency_min_cycles,5
tls_record_engine_release12,bench_cycles_per_block,3.996
tls_record_engine_release12,bench_tag_latency_cycles,15
tls_record_engine_release12,bench_tag_latency_min_cycles,15
tls_record_engine_release12,cell_area_um2,11438.3
tls_record_engine_release12,cipher_latency_spread,0
tls_record_engine_release12,core_area_um2,35673.4
tls_record_engine_release12,die_area_um2,37287.8
tls_record_engine_release12,excepted_endpoints,1722
tls_record_engine_release12,exceptions,20
tls_record_engine_release12,hold_slack_ns,0.005169
tls_record_engine_release12,max_delays_ns,1
tls_record_engine_release12,period_ns,1
tls_record_engine_release12,power_mw,77.8394
tls_record_engine_release12,setup_slack_ns,0.010169
tls_record_engine_release12,synth_cells,70373
tls_record_engine_release12,tag_latency_spread,0
tls_record_engine_release12,timed_endpoints,47897
tls_record_engine_release12,wire_length_um,604296
