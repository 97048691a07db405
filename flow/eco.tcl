source flow/level.tcl
source scripts/corners.tcl
read_db $build/route/dslash_tile.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/port_skew.tcl
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/hold_repair.tcl
set_routing_layers -signal M2-M7 -clock M5-M6
file mkdir $build/eco

# EXTRACTED TIMING
foreach corner $::corners {
    read_spef -corner $corner $build/eco/routed/dslash_tile.spef
}
report_worst_slack -max -digits 1 > $build/eco/before.rpt
report_tns -max -digits 1 >> $build/eco/before.rpt
report_worst_slack -min -digits 1 >> $build/eco/before.rpt
report_tns -min -digits 1 >> $build/eco/before.rpt
report_check_types -max_slew -max_capacitance -violators >> $build/eco/before.rpt

proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    lindex [string trim $text] end
}

set block [ord::get_db_block]
set setup_miss [expr {[worst_slack max] < 0}]
# Hold is mended up to 10 ps on this extraction. Sign-off's extraction
# gives long wires 5 to 10% less delay than this one, so a hold end that
# runs through one reads lower there: an SRAM input at +9.0 ps here was
# +1.8 ps at sign-off (run 23), and one left at 3 ps here +0.25 ps (run
# 21).
set hold_margin 10
set hold_miss [expr {[worst_slack min] < $hold_margin}]

# SLEW
# Sign-off judges slew on the scan enable's nets in every mode, while the
# case analysis here leaves them without one, so scan_en is freed for the
# slew check and its repair. It also holds macro inputs, which have no
# limit in their views, to the cells' 320 ps.
unset_case_analysis [get_ports scan_en]
set_max_transition 320 [current_design]
with_output_to_variable slew_text {report_check_types -max_slew -violators}
set slew_misses [regexp -all -line {VIOLATED} $slew_text]
puts "eco: $slew_misses pins over 320 ps of slew"

# REPAIR
# Only cells that the repair adds or resizes may move. Every other cell
# is locked while they are legalized.
if {$setup_miss || $hold_miss || $slew_misses} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    if {$slew_misses} {
        repair_design
    }
    set_case_analysis 0 [get_ports scan_en]
    if {$setup_miss} {
        repair_timing -setup -setup_margin 0 -skip_pin_swap
    }
    repair_hold $hold_margin

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental

    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/eco/drc.rpt -verbose 1
    filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
        DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            incr added
        }
    }
    puts "eco: $added cells added"
} else {
    puts "eco: setup, hold and slew met on the extracted layout, nothing to change"
}

write_db $build/eco/dslash_tile.odb
write_def $build/eco/dslash_tile.def
write_verilog $build/eco/dslash_tile.v
