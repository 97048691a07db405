name,figure,value
dslash_tile,bench_lane_cycles_per_site,264
dslash_tile,bench_latency_over_product_cycles,1
dslash_tile,cell_area_um2,9011.14
dslash_tile,core_area_um2,40706.9
dslash_tile,die_area_um2,40706.9
dslash_tile,excepted_endpoints,0
dslash_tile,exceptions,2
dslash_tile,hold_slack_ns,0.006825
dslash_tile,period_ns,1
dslash_tile,power_mw,72.1484
dslash_tile,setup_slack_ns,0.039743
dslash_tile,synth_cells,45251
dslash_tile,timed_endpoints,45244
dslash_tile,wire_length_um,522049
