name,figure,value
egu,bench_aligned2_cycles,34
egu,bench_aligned_cycles,76
egu,bench_drain_stream_cycles,23
egu,bench_row_cycles,64
egu,bench_state_to_write,99
egu,bench_stream_idle_cycles,23
egu,cell_area_um2,5852.12
egu,core_area_um2,119066
egu,die_area_um2,120787
egu,excepted_endpoints,348
egu,exceptions,14
egu,hold_slack_ns,-0.111265
egu,max_delays_ns,1.111
egu,period_ns,1.111
egu,power_mw,106.056
egu,setup_slack_ns,-0.04054
egu,synth_cells,16493
egu,timed_endpoints,38880
egu,wire_length_um,832847
egu_bank,bench_aligned2_cycles,32
egu_bank,bench_aligned_cycles,74
egu_bank,bench_drain_stream_cycles,18
egu_bank,bench_link_stream_cycles,130
egu_bank,bench_local_beside_new_cycles,209
egu_bank,bench_local_beside_open_cycles,209
egu_bank,bench_row_cycles,64
egu_bank,bench_state_to_write,92
egu_bank,bench_stream_idle_cycles,18
egu_bank,cell_area_um2,7662.52
egu_bank,core_area_um2,16482.6
egu_bank,die_area_um2,17095.7
egu_bank,excepted_endpoints,0
egu_bank,exceptions,2
egu_bank,hold_slack_ns,0.004718
egu_bank,period_ns,1.111
egu_bank,power_mw,19.0367
egu_bank,setup_slack_ns,0.006324
egu_bank,synth_cells,41036
egu_bank,timed_endpoints,36000
egu_bank,wire_length_um,552398
egu_engine,bench_aligned2_cycles,32
egu_engine,bench_aligned_cycles,74
egu_engine,bench_drain_stream_cycles,18
egu_engine,bench_link_stream_cycles,130
egu_engine,bench_local_beside_new_cycles,209
egu_engine,bench_local_beside_open_cycles,209
egu_engine,bench_row_cycles,64
egu_engine,bench_state_to_write,92
egu_engine,bench_stream_idle_cycles,18
egu_engine,cell_area_um2,9271.67
egu_engine,core_area_um2,18199.6
egu_engine,die_area_um2,18831.3
egu_engine,excepted_endpoints,0
egu_engine,exceptions,2
egu_engine,hold_slack_ns,0.004787
egu_engine,period_ns,1.111
egu_engine,power_mw,26.8574
egu_engine,setup_slack_ns,0.005731
egu_engine,synth_cells,42066
egu_engine,timed_endpoints,49014
egu_engine,wire_length_um,463313
