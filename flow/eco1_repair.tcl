source flow/level.tcl
source scripts/corners.tcl
read_db $build/eco1_edit/dslash_tile.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# The new clk-to-cfg_clk path (SATURATED into the read data) is repaired
# to the published clock-port budget, as every crossing path is.
source flow/port_skew.tcl
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/hold_repair.tcl
set_routing_layers -signal M2-M7 -clock M5-M6

set block [ord::get_db_block]
set edit_cells {}
foreach inst [$block getInsts] {
    dict set edit_cells [$inst getName] [[$inst getMaster] getName]
}

file mkdir $build/eco1

# EXTRACTED TIMING
# The edited layout's parasitics come from its DEF, extracted as the final
# files are.
foreach corner $::corners {
    read_spef -corner $corner $build/eco1_edit/extracted/dslash_tile.spef
}

proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    lindex [string trim $text] end
}

proc report_new_paths {file} {
    set report [open $file w]
    foreach side {max min} {
        puts $report "worst $side slack [worst_slack $side]"
    }
    close $report
    foreach side {max min} {
        foreach to {u_cfg.saturated_q u_cfg.clear_saturated u_normalize.round_up_refused_q {u_cfg.rdata_q\[2\]}} {
            report_checks -path_delay $side -to [get_pins $to*/D] -digits 1 -format full_clock_expanded >> $file
        }
        report_checks -path_delay $side -from [get_pins {u_cfg.clear_saturated_q$_SDFF_PP0_/CLK}] -digits 1 >> $file
    }
}
report_new_paths $build/eco1/before_repair.rpt

# Hold is mended up to 10 ps on every end, old ones included, since the
# rerouted nets pass beside untouched ones.
set hold_margin 10
set setup_miss [expr {[worst_slack max] < 0}]
set hold_miss [expr {[worst_slack min] < $hold_margin}]
puts "eco1: worst setup [worst_slack max] ps, worst hold [worst_slack min] ps before repair"

# REPAIR
if {$setup_miss || $hold_miss} {
    remove_fillers
    global_route -start_incremental
    if {$setup_miss} {
        repair_timing -setup -setup_margin 0 -skip_pin_swap
    }
    repair_hold $hold_margin

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $edit_cells $name]
            && [dict get $edit_cells $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/eco1/repair_drc.rpt -verbose 1
    filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
        DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
}

# NAMES
# Cells that the repair added take the eco1_ prefix, so that the frozen
# comparison can list them together with the edit's own.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $edit_cells $name] && ![regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} {
        $inst rename eco1_$name
        incr renamed
    }
}
puts "eco1: $renamed cells added by the repair"

write_db $build/eco1/dslash_tile.odb
write_def $build/eco1/dslash_tile.def
write_verilog $build/eco1/dslash_tile.v
