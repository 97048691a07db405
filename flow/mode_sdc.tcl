source flow/level.tcl
# The port budgets are resolved against this layout's clock arrival at
# SS, so the written file needs no helper to load.
set mode $::env(VIEW_MODE)
set ::corners ss
source scripts/corners.tcl
read_db $build/eco/dslash_tile.odb
read_spef $build/final/dslash_tile.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
file mkdir $build/views
write_sdc -no_timestamp $build/views/dslash_tile_$mode.sdc
