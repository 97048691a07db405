# LANES of the RTL, given to synthesis as DSLASH_LANES
set lanes 5

# FLOORPLAN
# The architecture's estimate of the outline, on the site and row grid,
# until the five-lane synthesis gives the figures.
set core_width 174.096
set core_height 261.360
set spine 25.0
