# LANES of the RTL, given to synthesis as DSLASH_LANES
set lanes 4

# FLOORPLAN
# Outline frozen at RTL freeze, on the 0.432 um site and 0.54 um row grid
set core_width 164.592
set core_height 247.320
set spine 25.0

# CLOCK-PORT BUDGET
# How much later and earlier than clk the cfg_clk port may arrive at FF,
# as the integration notes publish: 58 and 35 ps
set clock_budget {58 35}

# REPORTS
# Hold buffers on scan hops in the routed block: a fifth of the
# 5,580 in release 1.0 (run 09)
set scan_hold_buffers 1116
# Placed cells that the specification plans for the routed block
set planned_cells 52000

# SPARE CELLS
# Columns and rows of the spare groups' grid, 27.43 x 27.48 um on this
# core, and the south band's extra groups ("Spare cells" in the
# specification)
set spare_grid {6 9}
set spare_south 4
