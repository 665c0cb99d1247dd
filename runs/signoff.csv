name,figure,value
lpm_slice,bench_latency_cycles,11
lpm_slice,bench_lost_slots,0
lpm_slice,cell_area_um2,1666.84
lpm_slice,core_area_um2,17139.7
lpm_slice,die_area_um2,17290.7
lpm_slice,excepted_endpoints,0
lpm_slice,exceptions,2
lpm_slice,hold_slack_ns,0.004562
lpm_slice,period_ns,0.909
lpm_slice,power_mw,66.3432
lpm_slice,setup_slack_ns,0.025951
lpm_slice,synth_cells,6985
lpm_slice,timed_endpoints,10790
lpm_slice,wire_length_um,216167
lpm_top-base,bench_latency_cycles,11
lpm_top-base,bench_lost_slots,0
lpm_top-base,cell_area_um2,3576.47
lpm_top-base,core_area_um2,222327
lpm_top-base,die_area_um2,224672
lpm_top-base,excepted_endpoints,76
lpm_top-base,exceptions,12
lpm_top-base,hold_slack_ns,0.007167
lpm_top-base,multicycles,32
lpm_top-base,period_ns,0.909
lpm_top-base,power_mw,532.899
lpm_top-base,setup_slack_ns,0.024507
lpm_top-base,synth_cells,8973
lpm_top-base,timed_endpoints,17586
lpm_top-base,wire_length_um,1.17316e+06
lpm_top-narrow,bench_latency_cycles,11
lpm_top-narrow,bench_lost_slots,0
lpm_top-narrow,cell_area_um2,3204.82
lpm_top-narrow,core_area_um2,215583
lpm_top-narrow,die_area_um2,217872
lpm_top-narrow,excepted_endpoints,76
lpm_top-narrow,exceptions,12
lpm_top-narrow,hold_slack_ns,0.005871
lpm_top-narrow,multicycles,32
lpm_top-narrow,period_ns,0.909
lpm_top-narrow,power_mw,532.634
lpm_top-narrow,setup_slack_ns,0.041542
lpm_top-narrow,synth_cells,8973
lpm_top-narrow,timed_endpoints,17586
lpm_top-narrow,wire_length_um,1.12515e+06
