# CLOCK-PORT BUDGET
# Sourced by the layout stages after the constraints. The block publishes
# how much later and earlier than clk the cfg_clk port may arrive at FF
# (the level's clock_budget, "Clock-port budget" in the integration
# notes), and the paths between the two domains must hold with that skew
# (make clock-budget). Sign-off's constraints give every path 8 ps of hold
# uncertainty, and hold repair mends each end to the stage's margin, 10 ps
# in the clock-tree and ECO stages. The paths from clk to cfg_clk are
# therefore repaired with the later bound plus 8 ps less 10 ps, and those
# from cfg_clk to clk with the earlier bound so, which leaves the top the
# published figures. Release 1.2's setting (33 ps both ways) guaranteed
# only 25 ps.
lassign $clock_budget budget_later budget_earlier
set_clock_uncertainty -hold [expr {$budget_later + 8 - 10}] -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold [expr {$budget_earlier + 8 - 10}] -from [get_clocks cfg_clk] -to [get_clocks clk]
