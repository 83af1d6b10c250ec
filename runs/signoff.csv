name,figure,value
hopak_sqt-base,bench_line_rate_command_wait_cycles,2
hopak_sqt-base,bench_records_per_cycle,1
hopak_sqt-base,bench_verdict_latency_cycles,8
hopak_sqt-base,cell_area_um2,686857
hopak_sqt-base,core_area_um2,7.17303e+06
hopak_sqt-base,die_area_um2,7.42303e+06
hopak_sqt-base,excepted_endpoints,1926
hopak_sqt-base,exceptions,12
hopak_sqt-base,hold_slack_ns,0.08955
hopak_sqt-base,max_delays_ns,14
hopak_sqt-base,period_ns,9.71
hopak_sqt-base,power_mw,40.8618
hopak_sqt-base,setup_slack_ns,1.44942
hopak_sqt-base,synth_cells,20760
hopak_sqt-base,timed_endpoints,31412
hopak_sqt-base,wire_length_um,3.75067e+06
hopak_sqt-rev,bench_line_rate_command_wait_cycles,2
hopak_sqt-rev,bench_records_per_cycle,1
hopak_sqt-rev,bench_verdict_latency_cycles,8
hopak_sqt-rev,cell_area_um2,686509
hopak_sqt-rev,core_area_um2,6.74351e+06
hopak_sqt-rev,die_area_um2,6.98893e+06
hopak_sqt-rev,excepted_endpoints,1926
hopak_sqt-rev,exceptions,12
hopak_sqt-rev,hold_slack_ns,0.090319
hopak_sqt-rev,max_delays_ns,14
hopak_sqt-rev,period_ns,9.71
hopak_sqt-rev,power_mw,41.2854
hopak_sqt-rev,setup_slack_ns,1.13707
hopak_sqt-rev,synth_cells,20760
hopak_sqt-rev,timed_endpoints,31412
hopak_sqt-rev,wire_length_um,3.88722e+06
