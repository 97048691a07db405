name,figure,value
dslash_tile,bench_lane_cycles_per_site,264
dslash_tile,bench_latency_over_product_cycles,1
dslash_tile,cell_area_um2,8790.09
dslash_tile,core_area_um2,40706.9
dslash_tile,die_area_um2,40706.9
dslash_tile,excepted_endpoints,0
dslash_tile,exceptions,2
dslash_tile,hold_slack_ns,0.007036
dslash_tile,period_ns,1
dslash_tile,power_mw,71.4724
dslash_tile,setup_slack_ns,0.012222
dslash_tile,synth_cells,47328
dslash_tile,timed_endpoints,45450
dslash_tile,wire_length_um,544798
dslash_tile_eco1,bench_lane_cycles_per_site,264
dslash_tile_eco1,bench_latency_over_product_cycles,1
dslash_tile_eco1,cell_area_um2,8793.97
dslash_tile_eco1,core_area_um2,40706.9
dslash_tile_eco1,die_area_um2,40706.9
dslash_tile_eco1,excepted_endpoints,0
dslash_tile_eco1,exceptions,2
dslash_tile_eco1,hold_slack_ns,0.007054
dslash_tile_eco1,period_ns,1
dslash_tile_eco1,power_mw,71.4768
dslash_tile_eco1,setup_slack_ns,0.011348
dslash_tile_eco1,synth_cells,47324
dslash_tile_eco1,timed_endpoints,45466
dslash_tile_eco1,wire_length_um,545722
dslash_tile_eco2,bench_lane_cycles_per_site,264
dslash_tile_eco2,bench_latency_over_product_cycles,1
dslash_tile_eco2,cell_area_um2,8793.97
dslash_tile_eco2,core_area_um2,40706.9
dslash_tile_eco2,die_area_um2,40706.9
dslash_tile_eco2,excepted_endpoints,0
dslash_tile_eco2,exceptions,2
dslash_tile_eco2,hold_slack_ns,0.007054
dslash_tile_eco2,period_ns,1
dslash_tile_eco2,power_mw,71.4818
dslash_tile_eco2,setup_slack_ns,0.012112
dslash_tile_eco2,synth_cells,47277
dslash_tile_eco2,timed_endpoints,45474
dslash_tile_eco2,wire_length_um,546554
dslash_tile_l5,bench_lane_cycles_per_site,264
dslash_tile_l5,bench_latency_over_product_cycles,9
dslash_tile_l5,cell_area_um2,11403.7
dslash_tile_l5,core_area_um2,45501.7
dslash_tile_l5,die_area_um2,45501.7
dslash_tile_l5,excepted_endpoints,0
dslash_tile_l5,exceptions,2
dslash_tile_l5,hold_slack_ns,0.008767
dslash_tile_l5,period_ns,1
dslash_tile_l5,power_mw,78.097
dslash_tile_l5,setup_slack_ns,0.05039
dslash_tile_l5,synth_cells,60067
dslash_tile_l5,timed_endpoints,57388
dslash_tile_l5,wire_length_um,783428
