# The four-lane block with ECO 1 and ECO 2 ("ECO 2: periodic time boundary"
# in the specification). It is not built from synthesis: its layout is the
# ECO 1 level's final database with ECO 2 wired into spare cells by
# flow/eco2.tcl, in the metal masks alone. Every setting is the four-lane
# level's.
source flow/levels/dslash_tile.tcl
set lanes 4
set base_level dslash_tile_eco1
set layout_stage eco2

# SLICES.PERIODIC gives cfg_wdata[8] and cfg_wstrb[1] a register.
set periodic_bit 8
