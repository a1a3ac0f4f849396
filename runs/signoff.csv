name,figure,value
lc3e,bench_frame_cycles,9261
lc3e,bench_frame_latency_ns,163020
lc3e,bench_stage_frame_cycles,8888
lc3e,bench_stage_ltpf_cycles,3563
lc3e,bench_stage_mdct_cycles,3091
lc3e,bench_stage_rate_coder_cycles,1798
lc3e,bench_stage_sns_cycles,898
lc3e,bench_stage_tns_cycles,1316
lc3e,cell_area_um2,1.61711e+06
lc3e,core_area_um2,5.18471e+06
lc3e,die_area_um2,5.38798e+06
lc3e,excepted_endpoints,280
lc3e,exceptions,8
lc3e,hold_slack_ns,0.01031
lc3e,max_delays_ns,48.68
lc3e,period_ns,8.68
lc3e,power_mw,60.5362
lc3e,setup_slack_ns,0.592774
lc3e,synth_cells,81536
lc3e,timed_endpoints,57610
lc3e,wire_length_um,6.39768e+06
