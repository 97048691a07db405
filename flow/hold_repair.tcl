# HOLD REPAIR
# Sourced by the clock-tree, routing and ECO stages, each of which mends
# hold with repair_hold and its own margin in ps.
#
# Hold repair may use the kit's hold cells (HB*xp67), which the library
# list bars with the other weak cells: one of them stands for two or three
# of the smallest buffers. HOLD_REPAIR_ARGS holds the repair's own options,
# which keep it from padding ends that meet the margin: that padding had
# put 583 buffers on 4 failing ends in one ECO round of release 1.1.
proc repair_hold {margin} {
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_args
}
