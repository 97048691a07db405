source flow/level.tcl
source flow/libraries.tcl
read_db $build/scan/dslash_tile.odb
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# LANE 4 GUIDE
# Lane 4's accumulators reach the normalizer at its second snapshot, after
# every other lane, so where the level names a box for them its registers
# are held to it, beside the normalizer. The region only guides: other
# cells may share it.
set block [ord::get_db_block]
if {[info exists lane4_box]} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block lane4]
    lassign [lmap value $lane4_box {expr {round($value * $dbu)}}] left bottom right top
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region lane4]
    foreach inst [$block getInsts] {
        if {[string match $lane4_cells [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
        }
    }
    puts "lane 4: [llength [$group getInsts]] cells guided to $lane4_box"
}

# GLOBAL PLACEMENT
# Port buffers go in first, so each port is driven or loaded by one cell
# that the placer puts by its pin.
buffer_ports -inputs -outputs
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# SPARE CELLS
# Placed and fixed between global and detailed placement (flow/spares.tcl).
source flow/spares.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring

# CHECKS
# A stage fails on an illegal cell or macro, an unconstrained or unclocked
# endpoint other than a tied spare's (flow/setup_check.tcl), or a cell that
# is not on both supply nets.
check_placement -verbose
source flow/setup_check.tcl
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$macro getName] is not fixed inside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$macro getName] overlaps [$other getName]"
        }
    }
}

set unsupplied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unsupplied
        }
    }
}
if {$unsupplied} {
    error "$unsupplied supply pins are not connected"
}

# REPORTS
estimate_parasitics -placement
file mkdir $build/place
report_design_area > $build/place/area.rpt
report_worst_slack -max -digits 1 > $build/place/timing.rpt
report_tns -digits 1 >> $build/place/timing.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $build/place/timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 >> $build/place/timing.rpt

write_db $build/place/dslash_tile.odb
write_def $build/place/dslash_tile.def
