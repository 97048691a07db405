name,figure,value
dslash_tile,bench_lane_cycles_per_site,285.3
dslash_tile,bench_latency_over_product_cycles,1
dslash_tile,bench_site_period_lane_cycles_per_site,264
dslash_tile,cell_area_um2,8811.31
dslash_tile,core_area_um2,40706.9
dslash_tile,die_area_um2,40706.9
dslash_tile,excepted_endpoints,0
dslash_tile,exceptions,2
dslash_tile,hold_slack_ns,0.007967
dslash_tile,period_ns,1
dslash_tile,power_mw,71.2398
dslash_tile,setup_slack_ns,0.03056
dslash_tile,synth_cells,47483
dslash_tile,timed_endpoints,45450
dslash_tile,wire_length_um,515443
dslash_tile_eco1,bench_lane_cycles_per_site,285.3
dslash_tile_eco1,bench_latency_over_product_cycles,1
dslash_tile_eco1,bench_site_period_lane_cycles_per_site,264
dslash_tile_eco1,cell_area_um2,8815.27
dslash_tile_eco1,core_area_um2,40706.9
dslash_tile_eco1,die_area_um2,40706.9
dslash_tile_eco1,excepted_endpoints,0
dslash_tile_eco1,exceptions,2
dslash_tile_eco1,hold_slack_ns,0.007893
dslash_tile_eco1,period_ns,1
dslash_tile_eco1,power_mw,71.2445
dslash_tile_eco1,setup_slack_ns,0.028095
dslash_tile_eco1,synth_cells,47523
dslash_tile_eco1,timed_endpoints,45466
dslash_tile_eco1,wire_length_um,516156
dslash_tile_eco2,bench_lane_cycles_per_site,285.3
dslash_tile_eco2,bench_latency_over_product_cycles,1
dslash_tile_eco2,bench_site_period_lane_cycles_per_site,264
dslash_tile_eco2,cell_area_um2,8815.27
dslash_tile_eco2,core_area_um2,40706.9
dslash_tile_eco2,die_area_um2,40706.9
dslash_tile_eco2,excepted_endpoints,0
dslash_tile_eco2,exceptions,2
dslash_tile_eco2,hold_slack_ns,0.007894
dslash_tile_eco2,period_ns,1
dslash_tile_eco2,power_mw,71.2496
dslash_tile_eco2,setup_slack_ns,0.02716
dslash_tile_eco2,synth_cells,47622
dslash_tile_eco2,timed_endpoints,45474
dslash_tile_eco2,wire_length_um,517105
dslash_tile_l5,bench_lane_cycles_per_site,289.781
dslash_tile_l5,bench_latency_over_product_cycles,9
dslash_tile_l5,bench_site_period_lane_cycles_per_site,264
dslash_tile_l5,cell_area_um2,11451.9
dslash_tile_l5,core_area_um2,45501.7
dslash_tile_l5,die_area_um2,45501.7
dslash_tile_l5,excepted_endpoints,0
dslash_tile_l5,exceptions,2
dslash_tile_l5,hold_slack_ns,0.00815
dslash_tile_l5,period_ns,1
dslash_tile_l5,power_mw,78.2511
dslash_tile_l5,setup_slack_ns,0.025693
dslash_tile_l5,synth_cells,60211
dslash_tile_l5,timed_endpoints,57388
dslash_tile_l5,wire_length_um,803169
