source flow/level.tcl
source scripts/corners.tcl
read_db $build/cts/dslash_tile.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/port_skew.tcl
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/hold_repair.tcl
file mkdir $build/route

# LAYERS
# Signals on M2 to M7, clock trunks on M5 and M6. M8 and M9 carry only
# the supply mesh.
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# Without -allow_congestion the router stops the stage on overflow.
global_route -congestion_report_file $build/route/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build/route/global_route.rpt
report_worst_slack -min -digits 1 >> $build/route/global_route.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_hold 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $build/route/global_route.rpt
report_tns -max -digits 1 >> $build/route/global_route.rpt
report_worst_slack -min -digits 1 >> $build/route/global_route.rpt
report_tns -min -digits 1 >> $build/route/global_route.rpt

# DETAILED ROUTE
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build/route/drc.rpt \
    -verbose 1

# ANTENNAS
# The kit's LEF has no antenna rules and the library no diode, so this
# guards a changed LEF with metal jumpers rather than diodes.
if {[check_antennas -report_file $build/route/antenna.rpt] > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/route/drc.rpt
    check_antennas -report_file $build/route/antenna.rpt
}

# FILL
# Each threshold fills its own rows, since LVT and SLVT implants differ.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The layout is written before any extraction, which would drop the
# router's patches.
write_db $build/route/dslash_tile.odb
write_def $build/route/dslash_tile.def
write_verilog $build/route/dslash_tile.v

# REPORTS
estimate_parasitics -global_routing
report_design_area > $build/route/area.rpt
report_worst_slack -max -digits 1 > $build/route/timing.rpt
report_tns -max -digits 1 >> $build/route/timing.rpt
report_worst_slack -min -digits 1 >> $build/route/timing.rpt
report_tns -min -digits 1 >> $build/route/timing.rpt
