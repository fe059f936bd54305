name,figure,value
mdx_part,bench_column_cycles,4609
mdx_part,bench_traffic_end_ns,135041
mdx_part,bench_traffic_start_ns,64371
mdx_part,cell_area_um2,8481.81
mdx_part,core_area_um2,20722.4
mdx_part,die_area_um2,21386.7
mdx_part,excepted_endpoints,0
mdx_part,exceptions,4
mdx_part,hold_slack_ns,0.009421
mdx_part,period_ns,0.943
mdx_part,power_mw,59.4773
mdx_part,setup_slack_ns,-0.003771
mdx_part,synth_cells,52826
mdx_part,timed_endpoints,27798
mdx_part,wire_length_um,312881
