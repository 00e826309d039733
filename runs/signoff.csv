name,figure,value
bfc,bench_antenna_msps,122.88
bfc,bench_read_latency,5
bfc,bench_sample_latency_15khz,22
bfc,bench_sample_latency_30khz,22
bfc,cell_area_um2,8086.26
bfc,core_area_um2,44707.2
bfc,die_area_um2,45679.4
bfc,excepted_endpoints,292
bfc,exceptions,10
bfc,hold_slack_ns,0.007951
bfc,max_delays_ns,11
bfc,period_ns,1
bfc,power_mw,31.2124
bfc,setup_slack_ns,0.03198
bfc,synth_cells,46688
bfc,timed_endpoints,39452
bfc,wire_length_um,461895
bfc4,bench_antenna_msps,122.88
bfc4,bench_read_latency,5
bfc4,bench_sample_latency_15khz,22
bfc4,bench_sample_latency_30khz,22
bfc4,cell_area_um2,10735.4
bfc4,core_area_um2,59538.9
bfc4,die_area_um2,60658.8
bfc4,excepted_endpoints,292
bfc4,exceptions,10
bfc4,hold_slack_ns,0.008007
bfc4,max_delays_ns,11
bfc4,period_ns,1
bfc4,power_mw,41.2964
bfc4,setup_slack_ns,0.030678
bfc4,synth_cells,62304
bfc4,timed_endpoints,51068
bfc4,wire_length_um,659156
bfc_subframe,bench_antenna_msps,122.88
bfc_subframe,bench_read_latency,5
bfc_subframe,bench_sample_latency_15khz,22
bfc_subframe,bench_sample_latency_30khz,22
bfc_subframe,cell_area_um2,8311.05
bfc_subframe,core_area_um2,44707.2
bfc_subframe,die_area_um2,45679.4
bfc_subframe,excepted_endpoints,292
bfc_subframe,exceptions,10
bfc_subframe,hold_slack_ns,0.006766
bfc_subframe,max_delays_ns,11
bfc_subframe,period_ns,1
bfc_subframe,power_mw,31.04
bfc_subframe,setup_slack_ns,0.037942
bfc_subframe,synth_cells,46688
bfc_subframe,timed_endpoints,39442
bfc_subframe,wire_length_um,462549
