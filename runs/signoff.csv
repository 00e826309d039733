name,figure,value
bfc,bench_antenna_msps,122.88
bfc,bench_read_latency,5
bfc,bench_sample_latency_15khz,22
bfc,bench_sample_latency_30khz,22
bfc,cell_area_um2,8311.05
bfc,core_area_um2,44707.2
bfc,die_area_um2,45679.4
bfc,excepted_endpoints,292
bfc,exceptions,10
bfc,hold_slack_ns,0.006766
bfc,max_delays_ns,11
bfc,period_ns,1
bfc,power_mw,31.0366
bfc,setup_slack_ns,0.038693
bfc,synth_cells,46780
bfc,timed_endpoints,39432
bfc,wire_length_um,461556
