name,figure,value
vdiv_array,bench_issue_interval_b16,6
vdiv_array,bench_issue_interval_b32,9
vdiv_array,bench_issue_interval_b64,16
vdiv_array,bench_latency_b16,9
vdiv_array,bench_latency_b32,12
vdiv_array,bench_latency_b64,19
vdiv_array,cell_area_um2,4391.29
vdiv_array,core_area_um2,99518.2
vdiv_array,die_area_um2,99534.9
vdiv_array,excepted_endpoints,946
vdiv_array,exceptions,28
vdiv_array,hold_slack_ns,0.006584
vdiv_array,max_delays_ns,11.111
vdiv_array,period_ns,1.111
vdiv_array,power_mw,68.3647
vdiv_array,setup_slack_ns,0.019298
vdiv_array,synth_cells,9302
vdiv_array,timed_endpoints,21184
vdiv_array,wire_length_um,994844
vdiv_tile,bench_issue_interval_b16,6
vdiv_tile,bench_issue_interval_b32,9
vdiv_tile,bench_issue_interval_b64,16
vdiv_tile,bench_latency_b16,9
vdiv_tile,bench_latency_b32,12
vdiv_tile,bench_latency_b64,19
vdiv_tile,cell_area_um2,2213.86
vdiv_tile,core_area_um2,3667.16
vdiv_tile,die_area_um2,3667.16
vdiv_tile,excepted_endpoints,0
vdiv_tile,exceptions,2
vdiv_tile,hold_slack_ns,0.004468
vdiv_tile,period_ns,1.111
vdiv_tile,power_mw,3.91606
vdiv_tile,setup_slack_ns,0.020023
vdiv_tile,synth_cells,16257
vdiv_tile,timed_endpoints,4686
vdiv_tile,wire_length_um,88866.5
