name,figure,value
mxu_seq,bench_preload_busy_pct,100
mxu_seq,bench_shift_latency_cycles,4
mxu_seq,bench_stream_busy_pct,100
mxu_seq,bench_tile_load_cycles,128
mxu_seq,cell_area_um2,4544.02
mxu_seq,core_area_um2,52666.9
mxu_seq,die_area_um2,54308.6
mxu_seq,excepted_endpoints,12
mxu_seq,exceptions,6
mxu_seq,hold_slack_ns,0.008173
mxu_seq,max_delays_ns,1.15
mxu_seq,period_ns,1.15
mxu_seq,power_mw,125.592
mxu_seq,setup_slack_ns,0.048902
mxu_seq,synth_cells,19266
mxu_seq,timed_endpoints,36047
mxu_seq,wire_length_um,618063
mxu_seq_1ghz,bench_preload_busy_pct,100
mxu_seq_1ghz,bench_shift_latency_cycles,4
mxu_seq_1ghz,bench_stream_busy_pct,100
mxu_seq_1ghz,bench_tile_load_cycles,128
mxu_seq_1ghz,cell_area_um2,4544.02
mxu_seq_1ghz,core_area_um2,52666.9
mxu_seq_1ghz,die_area_um2,54308.6
mxu_seq_1ghz,excepted_endpoints,12
mxu_seq_1ghz,exceptions,6
mxu_seq_1ghz,hold_slack_ns,0.008173
mxu_seq_1ghz,max_delays_ns,1
mxu_seq_1ghz,period_ns,1
mxu_seq_1ghz,power_mw,134.037
mxu_seq_1ghz,setup_slack_ns,0.011219
mxu_seq_1ghz,synth_cells,19266
mxu_seq_1ghz,timed_endpoints,36047
mxu_seq_1ghz,wire_length_um,618063
mxu_seq_eco,bench_preload_busy_pct,100
mxu_seq_eco,bench_shift_latency_cycles,4
mxu_seq_eco,bench_stream_busy_pct,100
mxu_seq_eco,bench_tile_load_cycles,128
mxu_seq_eco,cell_area_um2,4544.02
mxu_seq_eco,core_area_um2,52666.9
mxu_seq_eco,die_area_um2,54308.6
mxu_seq_eco,excepted_endpoints,12
mxu_seq_eco,exceptions,6
mxu_seq_eco,hold_slack_ns,0.008173
mxu_seq_eco,max_delays_ns,1.11
mxu_seq_eco,period_ns,1.11
mxu_seq_eco,power_mw,127.625
mxu_seq_eco,setup_slack_ns,0.060681
mxu_seq_eco,synth_cells,19266
mxu_seq_eco,timed_endpoints,36047
mxu_seq_eco,wire_length_um,618063
mxu_seq_lp,bench_preload_busy_pct,100
mxu_seq_lp,bench_shift_latency_cycles,4
mxu_seq_lp,bench_stream_busy_pct,100
mxu_seq_lp,bench_tile_load_cycles,128
mxu_seq_lp,cell_area_um2,4677.37
mxu_seq_lp,core_area_um2,52666.9
mxu_seq_lp,die_area_um2,54308.6
mxu_seq_lp,excepted_endpoints,12
mxu_seq_lp,exceptions,6
mxu_seq_lp,hold_slack_ns,0.007405
mxu_seq_lp,max_delays_ns,1.15
mxu_seq_lp,period_ns,1.15
mxu_seq_lp,power_mw,97.2403
mxu_seq_lp,setup_slack_ns,0.056979
mxu_seq_lp,synth_cells,19362
mxu_seq_lp,timed_endpoints,36091
mxu_seq_lp,wire_length_um,627837
mxu_seq_narrow,bench_preload_busy_pct,100
mxu_seq_narrow,bench_shift_latency_cycles,4
mxu_seq_narrow,bench_stream_busy_pct,100
mxu_seq_narrow,bench_tile_load_cycles,128
mxu_seq_narrow,cell_area_um2,4645.57
mxu_seq_narrow,core_area_um2,47294
mxu_seq_narrow,die_area_um2,48853.1
mxu_seq_narrow,excepted_endpoints,12
mxu_seq_narrow,exceptions,6
mxu_seq_narrow,hold_slack_ns,0.008961
mxu_seq_narrow,max_delays_ns,1.15
mxu_seq_narrow,period_ns,1.15
mxu_seq_narrow,power_mw,97.1926
mxu_seq_narrow,setup_slack_ns,0.04332
mxu_seq_narrow,synth_cells,19362
mxu_seq_narrow,timed_endpoints,36101
mxu_seq_narrow,wire_length_um,491213
mxu_seq_w256,bench_preload_busy_pct,100
mxu_seq_w256,bench_shift_latency_cycles,4
mxu_seq_w256,bench_stream_busy_pct,100
mxu_seq_w256,bench_tile_load_cycles,128
mxu_seq_w256,cell_area_um2,4443.88
mxu_seq_w256,core_area_um2,52666.9
mxu_seq_w256,die_area_um2,54308.6
mxu_seq_w256,excepted_endpoints,12
mxu_seq_w256,exceptions,6
mxu_seq_w256,hold_slack_ns,0.008255
mxu_seq_w256,max_delays_ns,1.15
mxu_seq_w256,period_ns,1.15
mxu_seq_w256,power_mw,104.444
mxu_seq_w256,setup_slack_ns,0.099338
mxu_seq_w256,synth_cells,18952
mxu_seq_w256,timed_endpoints,35499
mxu_seq_w256,wire_length_um,560719
mxu_seq_w256_b2,bench_preload_busy_pct,100
mxu_seq_w256_b2,bench_shift_latency_cycles,4
mxu_seq_w256_b2,bench_stream_busy_pct,100
mxu_seq_w256_b2,bench_tile_load_cycles,128
mxu_seq_w256_b2,cell_area_um2,4479.72
mxu_seq_w256_b2,core_area_um2,52666.9
mxu_seq_w256_b2,die_area_um2,54308.6
mxu_seq_w256_b2,excepted_endpoints,12
mxu_seq_w256_b2,exceptions,6
mxu_seq_w256_b2,hold_slack_ns,0.008277
mxu_seq_w256_b2,max_delays_ns,1.15
mxu_seq_w256_b2,period_ns,1.15
mxu_seq_w256_b2,power_mw,104.447
mxu_seq_w256_b2,setup_slack_ns,0.099338
mxu_seq_w256_b2,synth_cells,19206
mxu_seq_w256_b2,timed_endpoints,35629
mxu_seq_w256_b2,wire_length_um,565628
mxu_seq_w256_m1,bench_preload_busy_pct,100
mxu_seq_w256_m1,bench_shift_latency_cycles,4
mxu_seq_w256_m1,bench_stream_busy_pct,100
mxu_seq_w256_m1,bench_tile_load_cycles,128
mxu_seq_w256_m1,cell_area_um2,4443.88
mxu_seq_w256_m1,core_area_um2,52666.9
mxu_seq_w256_m1,die_area_um2,54308.6
mxu_seq_w256_m1,excepted_endpoints,12
mxu_seq_w256_m1,exceptions,6
mxu_seq_w256_m1,hold_slack_ns,0.008139
mxu_seq_w256_m1,max_delays_ns,1.15
mxu_seq_w256_m1,period_ns,1.15
mxu_seq_w256_m1,power_mw,104.444
mxu_seq_w256_m1,setup_slack_ns,0.099338
mxu_seq_w256_m1,synth_cells,19075
mxu_seq_w256_m1,timed_endpoints,35499
mxu_seq_w256_m1,wire_length_um,563082
