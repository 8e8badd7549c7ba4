name,figure,value
cre_tile,bench_lanes,4
cre_tile,bench_tile_4x4_interval,4
cre_tile,bench_tu32_cycles,255.9
cre_tile,cell_area_um2,3533.36
cre_tile,core_area_um2,10593.8
cre_tile,die_area_um2,10821.1
cre_tile,excepted_endpoints,0
cre_tile,exceptions,10
cre_tile,hold_slack_ns,0.009929
cre_tile,period_ns,1.176
cre_tile,power_mw,4.6578
cre_tile,setup_slack_ns,0.037638
cre_tile,synth_cells,20945
cre_tile,timed_endpoints,27101
cre_tile,tu32_cycles_at_four_lanes,255.9
cre_tile,wire_length_um,131085
cre_top,bench_coefficients_per_cycle,32.67
cre_top,bench_lanes,4
cre_top,bench_latency_4x4_cycles,18
cre_top,bench_small_coefficients_per_cycle,16
cre_top,cell_area_um2,2612.95
cre_top,coefficients_per_cycle_at_four_lanes,32.67
cre_top,core_area_um2,138345
cre_top,die_area_um2,140000
cre_top,excepted_endpoints,1430
cre_top,exceptions,26
cre_top,full_load_power_mw,63.6349
cre_top,hold_slack_ns,0.004996
cre_top,max_delays_ns,1.176
cre_top,period_ns,1.176
cre_top,power_mw,111.635
cre_top,setup_slack_ns,0.013009
cre_top,synth_cells,10746
cre_top,timed_endpoints,49715
cre_top,wire_length_um,828423
cre_top_eco,bench_coefficients_per_cycle,32.67
cre_top_eco,bench_lanes,4
cre_top_eco,bench_latency_4x4_cycles,18
cre_top_eco,bench_small_coefficients_per_cycle,16
cre_top_eco,cell_area_um2,2585.27
cre_top_eco,coefficients_per_cycle_at_four_lanes,32.67
cre_top_eco,core_area_um2,138345
cre_top_eco,die_area_um2,140000
cre_top_eco,excepted_endpoints,1358
cre_top_eco,exceptions,26
cre_top_eco,hold_slack_ns,0.004676
cre_top_eco,max_delays_ns,1.176
cre_top_eco,period_ns,1.176
cre_top_eco,power_mw,91.4296
cre_top_eco,setup_slack_ns,0.02466
cre_top_eco,synth_cells,10731
cre_top_eco,timed_endpoints,49675
cre_top_eco,wire_length_um,823979
