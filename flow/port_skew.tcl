# CLOCK-PORT SKEW RESERVE
# Sourced by the layout stages after the constraints. The top may leave
# some skew between the clk and cfg_clk ports, and the paths between the
# two domains must hold with it (make clock-budget). Sign-off's constraints
# give them 8 ps of hold uncertainty like every path, and hold repair mends
# no end beyond its margin, which left the cfg_clk-to-clk paths 8 ps at FF
# (run 22). The layout stages therefore repair the paths between the
# domains with 25 ps more, so that the top keeps at least 25 ps each way,
# as in releases 1.0 and 1.1 (22 to 35 ps).
set_clock_uncertainty -hold 33 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 33 -from [get_clocks cfg_clk] -to [get_clocks clk]
