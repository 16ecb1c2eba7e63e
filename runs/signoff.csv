name,figure,value
hte_chip,bench_block_cycles,1596
hte_chip,bench_ingest_stall_cycles,0
hte_chip,bench_power_end_ns,123058
hte_chip,bench_power_start_ns,36088.3
hte_chip,cell_area_um2,1.07843e+06
hte_chip,core_area_um2,3.77704e+06
hte_chip,die_area_um2,7.00132e+06
hte_chip,excepted_endpoints,26470
hte_chip,exceptions,45
hte_chip,hold_slack_ns,0.080118
hte_chip,max_delays_ns,181
hte_chip,period_ns,8.474
hte_chip,power_mw,110.222
hte_chip,setup_slack_ns,0.142786
hte_chip,synth_cells,110260
hte_chip,timed_endpoints,67266
hte_chip,wire_length_um,4.23306e+06
