name,figure,value
cwe,bench_out_interval_cycles,8
cwe,bench_out_latency_cycles,14
cwe,cell_area_um2,777454
cwe,core_area_um2,2.24042e+06
cwe,die_area_um2,2.30541e+06
cwe,excepted_endpoints,2854
cwe,exceptions,10
cwe,hold_slack_ns,0.019131
cwe,max_delays_ns,57.3529
cwe,period_ns,7.3529
cwe,power_mw,65.2781
cwe,setup_slack_ns,0.722662
cwe,synth_cells,38235
cwe,timed_endpoints,26363
cwe,wire_length_um,4.0414e+06
cwe_a1,bench_out_interval_cycles,8
cwe_a1,bench_out_latency_cycles,14
cwe_a1,cell_area_um2,777454
cwe_a1,core_area_um2,2.24042e+06
cwe_a1,die_area_um2,2.30541e+06
cwe_a1,excepted_endpoints,2860
cwe_a1,exceptions,10
cwe_a1,hold_slack_ns,0.019131
cwe_a1,max_delays_ns,57.3529
cwe_a1,period_ns,7.3529
cwe_a1,power_mw,65.394
cwe_a1,setup_slack_ns,0.169738
cwe_a1,synth_cells,38269
cwe_a1,timed_endpoints,26377
cwe_a1,wire_length_um,4.05486e+06
cwe_b0,bench_out_interval_cycles,8
cwe_b0,bench_out_latency_cycles,14
cwe_b0,cell_area_um2,790639
cwe_b0,core_area_um2,2.24042e+06
cwe_b0,die_area_um2,2.30541e+06
cwe_b0,excepted_endpoints,2860
cwe_b0,exceptions,10
cwe_b0,hold_slack_ns,0.066317
cwe_b0,max_delays_ns,56.25
cwe_b0,period_ns,6.25
cwe_b0,power_mw,78.5832
cwe_b0,setup_slack_ns,0.161062
cwe_b0,synth_cells,38683
cwe_b0,timed_endpoints,26387
cwe_b0,wire_length_um,3.70623e+06
cwe_c0,bench_out_interval_cycles,8
cwe_c0,bench_out_latency_cycles,14
cwe_c0,cell_area_um2,767518
cwe_c0,core_area_um2,1.67335e+06
cwe_c0,die_area_um2,1.72958e+06
cwe_c0,excepted_endpoints,2860
cwe_c0,exceptions,10
cwe_c0,hold_slack_ns,0.047187
cwe_c0,max_delays_ns,57.3529
cwe_c0,period_ns,7.3529
cwe_c0,power_mw,64.3948
cwe_c0,setup_slack_ns,0.886605
cwe_c0,synth_cells,38129
cwe_c0,timed_endpoints,26405
cwe_c0,wire_length_um,3.23222e+06
cwe_c1,bench_out_interval_cycles,8
cwe_c1,bench_out_latency_cycles,14
cwe_c1,cell_area_um2,767518
cwe_c1,core_area_um2,1.67335e+06
cwe_c1,die_area_um2,1.72958e+06
cwe_c1,excepted_endpoints,2860
cwe_c1,exceptions,10
cwe_c1,hold_slack_ns,0.047187
cwe_c1,max_delays_ns,57.3529
cwe_c1,period_ns,7.3529
cwe_c1,power_mw,64.422
cwe_c1,setup_slack_ns,0.896369
cwe_c1,synth_cells,38148
cwe_c1,timed_endpoints,26405
cwe_c1,wire_length_um,3.23833e+06
cwe_d0,bench_out_interval_cycles,8
cwe_d0,bench_out_latency_cycles,14
cwe_d0,cell_area_um2,733077
cwe_d0,core_area_um2,1.67335e+06
cwe_d0,die_area_um2,1.72958e+06
cwe_d0,excepted_endpoints,2914
cwe_d0,exceptions,10
cwe_d0,hold_slack_ns,0.038622
cwe_d0,max_delays_ns,57.3529
cwe_d0,period_ns,7.3529
cwe_d0,power_mw,44.0679
cwe_d0,setup_slack_ns,0.700701
cwe_d0,synth_cells,32681
cwe_d0,timed_endpoints,26631
cwe_d0,wire_length_um,3.13233e+06
