name,figure,value
voq_engine,bench_latency_cycles,13
voq_engine,bench_updates_per_cycle,4
voq_engine,bench_virus_end_ns,14362
voq_engine,bench_virus_start_ns,7912
voq_engine,cell_area_um2,3181.91
voq_engine,core_area_um2,47731
voq_engine,die_area_um2,47731
voq_engine,excepted_endpoints,14691
voq_engine,exceptions,15
voq_engine,hold_slack_ns,0.007612
voq_engine,max_delays_ns,17.5
voq_engine,period_ns,1
voq_engine,power_mw,386.417
voq_engine,setup_slack_ns,0.040318
voq_engine,synth_cells,17851
voq_engine,timed_endpoints,22203
voq_engine,wire_length_um,166406
voq_engine_1_3_1,bench_latency_cycles,13
voq_engine_1_3_1,bench_updates_per_cycle,4
voq_engine_1_3_1,bench_virus_end_ns,14377
voq_engine_1_3_1,bench_virus_start_ns,7927
voq_engine_1_3_1,cell_area_um2,3187.67
voq_engine_1_3_1,core_area_um2,47731
voq_engine_1_3_1,die_area_um2,47731
voq_engine_1_3_1,excepted_endpoints,14695
voq_engine_1_3_1,exceptions,11
voq_engine_1_3_1,hold_slack_ns,0.006937
voq_engine_1_3_1,max_delays_ns,11
voq_engine_1_3_1,period_ns,1
voq_engine_1_3_1,power_mw,387.026
voq_engine_1_3_1,setup_slack_ns,0.062802
voq_engine_1_3_1,synth_cells,17655
voq_engine_1_3_1,timed_endpoints,22203
voq_engine_1_3_1,wire_length_um,168102
voq_pipe,bench_latency_cycles,13
voq_pipe,bench_updates_per_cycle,4
voq_pipe,bench_virus_end_ns,14362
voq_pipe,bench_virus_start_ns,7912
voq_pipe,cell_area_um2,2242.84
voq_pipe,core_area_um2,4683.56
voq_pipe,die_area_um2,8026.7
voq_pipe,excepted_endpoints,9448
voq_pipe,exceptions,11
voq_pipe,hold_slack_ns,0.008002
voq_pipe,max_delays_ns,11
voq_pipe,period_ns,1
voq_pipe,power_mw,90.1891
voq_pipe,setup_slack_ns,0.050894
voq_pipe,synth_cells,12233
voq_pipe,timed_endpoints,16964
voq_pipe,wire_length_um,115991
voq_pipe_1_3_1,bench_latency_cycles,13
voq_pipe_1_3_1,bench_updates_per_cycle,4
voq_pipe_1_3_1,bench_virus_end_ns,14377
voq_pipe_1_3_1,bench_virus_start_ns,7927
voq_pipe_1_3_1,cell_area_um2,2242.71
voq_pipe_1_3_1,core_area_um2,4683.56
voq_pipe_1_3_1,die_area_um2,8026.7
voq_pipe_1_3_1,excepted_endpoints,9448
voq_pipe_1_3_1,exceptions,11
voq_pipe_1_3_1,hold_slack_ns,0.00712
voq_pipe_1_3_1,max_delays_ns,11
voq_pipe_1_3_1,period_ns,1
voq_pipe_1_3_1,power_mw,90.303
voq_pipe_1_3_1,setup_slack_ns,0.053072
voq_pipe_1_3_1,synth_cells,12202
voq_pipe_1_3_1,timed_endpoints,16964
voq_pipe_1_3_1,wire_length_um,117524
