# LEVEL names the level's build folder and its settings.
set build build/$::env(LEVEL)
source flow/levels/$::env(LEVEL).tcl
# Options of the router's own for hold repair, if the make include gives any
set hold_repair_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
