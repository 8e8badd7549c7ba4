name,figure,value
cre_tile,bench_lanes,4
cre_tile,bench_tile_4x4_interval,4
cre_tile,bench_tu32_cycles,255.9
cre_tile,cell_area_um2,3517.34
cre_tile,core_area_um2,10593.8
cre_tile,die_area_um2,10821.1
cre_tile,excepted_endpoints,0
cre_tile,exceptions,10
cre_tile,hold_slack_ns,0.011646
cre_tile,period_ns,1.176
cre_tile,power_mw,4.46328
cre_tile,setup_slack_ns,0.039931
cre_tile,synth_cells,20909
cre_tile,timed_endpoints,27059
cre_tile,tu32_cycles_at_four_lanes,255.9
cre_tile,wire_length_um,128388
