source flow/level.tcl
# The port budgets are resolved against this layout's clock arrival at
# SS, so the written file needs no helper to load.
set mode $::env(VIEW_MODE)
set ::corners ss
source scripts/corners.tcl
# The ECO level's settings name the stage that its final files come from.
if {![info exists layout_stage]} {
    set layout_stage eco
}
read_db $build/$layout_stage/dslash_tile.odb
read_spef $build/final/dslash_tile.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
file mkdir $build/views
write_sdc -no_timestamp $build/views/dslash_tile_$mode.sdc
