# The four-lane block with ECO 1 ("ECO 1: saturation flag" in the
# specification). It is not built from synthesis: its layout is release
# 1.2's routed four-lane database with the ECO applied by flow/eco1.tcl.
# Every setting is the four-lane level's, since the outline, the reports'
# limits and the planned size stay as they are.
source flow/levels/dslash_tile.tcl
set lanes 4
set base_level dslash_tile
set layout_stage eco1
