# LANES of the RTL, given to synthesis as DSLASH_LANES
set lanes 5

# FLOORPLAN
# make LEVEL=dslash_tile_l5 outline gives the same figures on the first
# five-lane synthesis and on the current one:
# Outline from build/dslash_tile_l5/synth/dslash_tile.v (sha256 d42ce913b367): cells 10464 um2 with flops at their scan twin's area, 6 macros 13981 um2,
# core 45268 um2 at 54%, 173.72 x 260.58 um before rounding, utilization 53.7% after
set core_width 174.096
set core_height 261.360
set spine 25.0

# PLACEMENT
# Lane 4's registers are guided to a box on the east edge between the
# normalizer, south of it, and the link unit, north of it, which sends the
# lane its clover entries. The first placement without the box put the
# normalizer at 98 to 170 um east and 23 to 88 um north, by the res_ pins.
set lane4_cells {u_array.g_lane4.u_lane.*}
set lane4_box {122.0 90.0 172.0 140.0}

# SPARE CELLS
# Columns and rows of the spare groups' grid, and the south band's extra
# groups ("Spare cells" in the specification). Six columns on this 174.1 um
# core would stand 29.0 um apart, over the 28.3 um that the distance rule
# allows, so the grid has seven: 24.87 x 26.14 um.
set spare_grid {7 10}
set spare_south 4

# CLOCK-PORT BUDGET
# How much later and earlier than clk the cfg_clk port may arrive at FF,
# as the integration notes publish: 56 and 39 ps
set clock_budget {56 39}

# REPORTS
# Hold buffers on scan hops in the routed block: a fifth of the
# 9,481 in release 1.1 (run 14)
set scan_hold_buffers 1896
# Placed cells that the specification plans for the routed block
set planned_cells 67000
