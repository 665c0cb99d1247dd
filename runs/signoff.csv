name,figure,value
lpm_slice-base,bench_latency_cycles,11
lpm_slice-base,bench_lost_slots,0
lpm_slice-base,cell_area_um2,1636.61
lpm_slice-base,core_area_um2,20485.9
lpm_slice-base,die_area_um2,20485.9
lpm_slice-base,excepted_endpoints,0
lpm_slice-base,exceptions,2
lpm_slice-base,hold_slack_ns,0.009114
lpm_slice-base,period_ns,0.909
lpm_slice-base,power_mw,66.0229
lpm_slice-base,setup_slack_ns,0.055509
lpm_slice-base,synth_cells,6985
lpm_slice-base,timed_endpoints,10790
lpm_slice-base,wire_length_um,203837
lpm_slice-narrow,bench_latency_cycles,11
lpm_slice-narrow,bench_lost_slots,0
lpm_slice-narrow,cell_area_um2,1659.63
lpm_slice-narrow,core_area_um2,19692.2
lpm_slice-narrow,die_area_um2,19850.7
lpm_slice-narrow,excepted_endpoints,0
lpm_slice-narrow,exceptions,2
lpm_slice-narrow,hold_slack_ns,0.009346
lpm_slice-narrow,period_ns,0.909
lpm_slice-narrow,power_mw,66.1014
lpm_slice-narrow,setup_slack_ns,0.012411
lpm_slice-narrow,synth_cells,6985
lpm_slice-narrow,timed_endpoints,10790
lpm_slice-narrow,wire_length_um,215685
