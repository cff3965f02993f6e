name,figure,value
cte_slice,bench_credit_rate,16
cte_slice,bench_cycles,7169
cte_slice,bench_grant_latency,11
cte_slice,bench_grant_rate,1
cte_slice,cell_area_um2,5904.26
cte_slice,core_area_um2,14845.9
cte_slice,die_area_um2,15938.2
cte_slice,excepted_endpoints,0
cte_slice,exceptions,3
cte_slice,hold_slack_ns,0.006398
cte_slice,period_ns,1.1765
cte_slice,power_mw,61.9599
cte_slice,setup_slack_ns,0.000455
cte_slice,synth_cells,40120
cte_slice,timed_endpoints,29989
cte_slice,wire_length_um,325334
jarosite_cte,bench_credit_rate,16
jarosite_cte,bench_cycles,7169
jarosite_cte,bench_grant_latency,11
jarosite_cte,bench_grant_rate,1
jarosite_cte,cell_area_um2,4416.68
jarosite_cte,core_area_um2,149909
jarosite_cte,die_area_um2,151611
jarosite_cte,excepted_endpoints,12
jarosite_cte,exceptions,7
jarosite_cte,hold_slack_ns,0.005975
jarosite_cte,max_delays_ns,3.5295
jarosite_cte,period_ns,1.1765
jarosite_cte,power_mw,502.685
jarosite_cte,setup_slack_ns,0.008481
jarosite_cte,synth_cells,23474
jarosite_cte,timed_endpoints,24039
jarosite_cte,wire_length_um,290495
