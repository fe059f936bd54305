name,figure,value
mdx_part,bench_column_cycles,4609
mdx_part,bench_traffic_end_ns,135041
mdx_part,bench_traffic_start_ns,64371
mdx_part,cell_area_um2,8407.5
mdx_part,core_area_um2,20722.4
mdx_part,die_area_um2,21386.7
mdx_part,excepted_endpoints,0
mdx_part,exceptions,4
mdx_part,hold_slack_ns,0.000866
mdx_part,period_ns,0.943
mdx_part,power_mw,59.3545
mdx_part,setup_slack_ns,0.0136
mdx_part,synth_cells,52826
mdx_part,timed_endpoints,27798
mdx_part,wire_length_um,302610
mdx_top,bench_column_cycles,4609
mdx_top,bench_traffic_end_ns,135041
mdx_top,bench_traffic_start_ns,64371
mdx_top,cell_area_um2,3194.61
mdx_top,core_area_um2,195646
mdx_top,die_area_um2,197591
mdx_top,excepted_endpoints,4435
mdx_top,exceptions,13
mdx_top,hold_slack_ns,0.009764
mdx_top,max_delays_ns,0.943
mdx_top,period_ns,0.943
mdx_top,power_mw,488.813
mdx_top,setup_slack_ns,0.030799
mdx_top,synth_cells,13116
mdx_top,timed_endpoints,14965
mdx_top,wire_length_um,535846
