name,figure,value
bfc,bench_antenna_msps,122.88
bfc,bench_read_latency,5
bfc,bench_sample_latency_15khz,22
bfc,bench_sample_latency_30khz,22
bfc,cell_area_um2,8107.28
bfc,core_area_um2,44707.2
bfc,die_area_um2,45679.4
bfc,excepted_endpoints,292
bfc,exceptions,10
bfc,hold_slack_ns,0.0065
bfc,max_delays_ns,11
bfc,period_ns,1
bfc,power_mw,30.4353
bfc,setup_slack_ns,0.025928
bfc,synth_cells,46275
bfc,timed_endpoints,38848
bfc,wire_length_um,459832
bfc_status,bench_antenna_msps,122.88
bfc_status,bench_read_latency,5
bfc_status,bench_sample_latency_15khz,22
bfc_status,bench_sample_latency_30khz,22
bfc_status,cell_area_um2,8153
bfc_status,core_area_um2,44707.2
bfc_status,die_area_um2,45679.4
bfc_status,excepted_endpoints,292
bfc_status,exceptions,10
bfc_status,hold_slack_ns,0.006536
bfc_status,max_delays_ns,11
bfc_status,period_ns,1
bfc_status,power_mw,30.6038
bfc_status,setup_slack_ns,0.025928
bfc_status,synth_cells,46783
bfc_status,timed_endpoints,39136
bfc_status,wire_length_um,469303
