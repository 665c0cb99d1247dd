name,figure,value
lpm_slice-base,bench_latency_cycles,11
lpm_slice-base,bench_lost_slots,0
lpm_slice-base,cell_area_um2,1627.58
lpm_slice-base,core_area_um2,20324.1
lpm_slice-base,die_area_um2,20485.9
lpm_slice-base,excepted_endpoints,0
lpm_slice-base,exceptions,2
lpm_slice-base,hold_slack_ns,0.009267
lpm_slice-base,period_ns,0.909
lpm_slice-base,power_mw,66.0283
lpm_slice-base,setup_slack_ns,0.040473
lpm_slice-base,synth_cells,6985
lpm_slice-base,timed_endpoints,10790
lpm_slice-base,wire_length_um,203878
lpm_slice-narrow,bench_latency_cycles,11
lpm_slice-narrow,bench_lost_slots,0
lpm_slice-narrow,cell_area_um2,1654.04
lpm_slice-narrow,core_area_um2,19692.2
lpm_slice-narrow,die_area_um2,19850.7
lpm_slice-narrow,excepted_endpoints,0
lpm_slice-narrow,exceptions,2
lpm_slice-narrow,hold_slack_ns,0.007343
lpm_slice-narrow,period_ns,0.909
lpm_slice-narrow,power_mw,66.0193
lpm_slice-narrow,setup_slack_ns,0.052314
lpm_slice-narrow,synth_cells,6985
lpm_slice-narrow,timed_endpoints,10790
lpm_slice-narrow,wire_length_um,217291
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
