name,figure,value
lpm_slice,bench_latency_cycles,11
lpm_slice,bench_lost_slots,0
lpm_slice,cell_area_um2,1542.27
lpm_slice,core_area_um2,17139.7
lpm_slice,die_area_um2,17290.7
lpm_slice,excepted_endpoints,0
lpm_slice,exceptions,2
lpm_slice,hold_slack_ns,0.005989
lpm_slice,period_ns,0.909
lpm_slice,power_mw,66.2501
lpm_slice,setup_slack_ns,0.026242
lpm_slice,synth_cells,6985
lpm_slice,timed_endpoints,10790
lpm_slice,wire_length_um,216068
lpm_top-base,bench_latency_cycles,11
lpm_top-base,bench_lost_slots,0
lpm_top-base,cell_area_um2,2580.31
lpm_top-base,core_area_um2,194831
lpm_top-base,die_area_um2,196992
lpm_top-base,excepted_endpoints,38
lpm_top-base,exceptions,6
lpm_top-base,hold_slack_ns,0.008843
lpm_top-base,multicycles,21
lpm_top-base,period_ns,0.909
lpm_top-base,power_mw,534.966
lpm_top-base,setup_slack_ns,0.012744
lpm_top-base,synth_cells,9098
lpm_top-base,timed_endpoints,17613
lpm_top-base,wire_length_um,784827
lpm_top-narrow,bench_latency_cycles,11
lpm_top-narrow,bench_lost_slots,0
lpm_top-narrow,cell_area_um2,2498.01
lpm_top-narrow,core_area_um2,188979
lpm_top-narrow,die_area_um2,191082
lpm_top-narrow,excepted_endpoints,38
lpm_top-narrow,exceptions,6
lpm_top-narrow,hold_slack_ns,0.004041
lpm_top-narrow,multicycles,21
lpm_top-narrow,period_ns,0.909
lpm_top-narrow,power_mw,534.971
lpm_top-narrow,setup_slack_ns,0.023486
lpm_top-narrow,synth_cells,9098
lpm_top-narrow,timed_endpoints,17613
lpm_top-narrow,wire_length_um,774701
lpm_top_eco1-base,bench_latency_cycles,11
lpm_top_eco1-base,bench_lost_slots,0
lpm_top_eco1-base,cell_area_um2,3329.96
lpm_top_eco1-base,core_area_um2,194831
lpm_top_eco1-base,die_area_um2,196992
lpm_top_eco1-base,excepted_endpoints,38
lpm_top_eco1-base,exceptions,6
lpm_top_eco1-base,hold_slack_ns,0.007818
lpm_top_eco1-base,multicycles,21
lpm_top_eco1-base,period_ns,0.909
lpm_top_eco1-base,power_mw,535.614
lpm_top_eco1-base,setup_slack_ns,0.02425
lpm_top_eco1-base,synth_cells,9069
lpm_top_eco1-base,timed_endpoints,17609
lpm_top_eco1-base,wire_length_um,1.12369e+06
lpm_top_eco1-narrow,bench_latency_cycles,11
lpm_top_eco1-narrow,bench_lost_slots,0
lpm_top_eco1-narrow,cell_area_um2,3250.95
lpm_top_eco1-narrow,core_area_um2,188979
lpm_top_eco1-narrow,die_area_um2,191082
lpm_top_eco1-narrow,excepted_endpoints,38
lpm_top_eco1-narrow,exceptions,6
lpm_top_eco1-narrow,hold_slack_ns,0.008158
lpm_top_eco1-narrow,multicycles,21
lpm_top_eco1-narrow,period_ns,0.909
lpm_top_eco1-narrow,power_mw,535.51
lpm_top_eco1-narrow,setup_slack_ns,0.01289
lpm_top_eco1-narrow,synth_cells,9069
lpm_top_eco1-narrow,timed_endpoints,17609
lpm_top_eco1-narrow,wire_length_um,1.08714e+06
