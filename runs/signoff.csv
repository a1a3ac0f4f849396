name,figure,value
lc3e-base,bench_frame_cycles,9261
lc3e-base,bench_frame_latency_ns,163020
lc3e-base,bench_stage_frame_cycles,8888
lc3e-base,bench_stage_ltpf_cycles,3563
lc3e-base,bench_stage_mdct_cycles,3091
lc3e-base,bench_stage_rate_coder_cycles,1798
lc3e-base,bench_stage_sns_cycles,898
lc3e-base,bench_stage_tns_cycles,1316
lc3e-base,cell_area_um2,1.68071e+06
lc3e-base,core_area_um2,5.20579e+06
lc3e-base,die_area_um2,5.38798e+06
lc3e-base,excepted_endpoints,280
lc3e-base,exceptions,8
lc3e-base,hold_slack_ns,0.089545
lc3e-base,max_delays_ns,48.68
lc3e-base,period_ns,8.68
lc3e-base,power_mw,40.1439
lc3e-base,setup_slack_ns,0.518941
lc3e-base,synth_cells,81748
lc3e-base,timed_endpoints,58080
lc3e-base,wire_length_um,7.11659e+06
lc3e-eco,bench_frame_cycles,9261
lc3e-eco,bench_frame_latency_ns,163020
lc3e-eco,bench_stage_frame_cycles,8888
lc3e-eco,bench_stage_ltpf_cycles,3563
lc3e-eco,bench_stage_mdct_cycles,3091
lc3e-eco,bench_stage_rate_coder_cycles,1798
lc3e-eco,bench_stage_sns_cycles,898
lc3e-eco,bench_stage_tns_cycles,1316
lc3e-eco,cell_area_um2,1.68079e+06
lc3e-eco,core_area_um2,5.20579e+06
lc3e-eco,die_area_um2,5.38798e+06
lc3e-eco,eco_changes,28
lc3e-eco,excepted_endpoints,280
lc3e-eco,exceptions,8
lc3e-eco,hold_slack_ns,0.089545
lc3e-eco,max_delays_ns,48.333
lc3e-eco,period_ns,8.333
lc3e-eco,power_mw,41.7515
lc3e-eco,setup_slack_ns,0.201642
lc3e-eco,synth_cells,81748
lc3e-eco,timed_endpoints,58080
lc3e-eco,wire_length_um,7.11666e+06
lc3e-meco,bench_frame_cycles,9261
lc3e-meco,bench_frame_latency_ns,163020
lc3e-meco,bench_stage_frame_cycles,8888
lc3e-meco,bench_stage_ltpf_cycles,3563
lc3e-meco,bench_stage_mdct_cycles,3091
lc3e-meco,bench_stage_rate_coder_cycles,1798
lc3e-meco,bench_stage_sns_cycles,898
lc3e-meco,bench_stage_tns_cycles,1316
lc3e-meco,cell_area_um2,1.67069e+06
lc3e-meco,core_area_um2,5.20579e+06
lc3e-meco,die_area_um2,5.38798e+06
lc3e-meco,eco_changes,0
lc3e-meco,excepted_endpoints,280
lc3e-meco,exceptions,8
lc3e-meco,hold_slack_ns,0.102884
lc3e-meco,max_delays_ns,48.333
lc3e-meco,period_ns,8.333
lc3e-meco,power_mw,61.2665
lc3e-meco,setup_slack_ns,0.225849
lc3e-meco,synth_cells,81614
lc3e-meco,timed_endpoints,57938
lc3e-meco,wire_length_um,6.77577e+06
