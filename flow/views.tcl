source flow/level.tcl
# One corner a session, named by VIEW_CORNER (ss or ff), because with both
# loaded every view would take the slow corner's clock-to-output. The mode
# (VIEW_MODE, func or shift) picks the constraints.
set ::corners [list $::env(VIEW_CORNER)]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
source scripts/corners.tcl
# The ECO level's settings name the stage that its final files come from.
if {![info exists layout_stage]} {
    set layout_stage eco
}
read_db $build/$layout_stage/dslash_tile.odb
file mkdir $build/views/model

# CONSTRAINTS
# The ports keep their driving cell, except the clock ports, whose cell
# would go into every arc of the model.
set text [read [set file [open constraints/$mode.sdc]]]
close $file
if {![regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]} {
    error "constraints/$mode.sdc sets no driving cell on all inputs"
}

# The shift view leaves scan_en free instead of held high, to keep the setup
# and hold of scan_en at the flops for the top's scan timing. The kit's scan
# flops also check their data pins without a condition on the scan enable,
# and the constant removes no other arc from the model.
if {$mode eq "shift" && ![regsub {\nset_case_analysis 1 \[get_ports scan_en\]\n} $text "\n" text]} {
    error "constraints/shift.sdc does not hold scan_en high"
}
set file [open $build/views/model/${mode}_$corner.sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $build/views/model/${mode}_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build/final/dslash_tile.spef

# VIEWS
# The functional views keep the names that release 1.0 handed off.
set library [expr {$mode eq "func" ? "dslash_tile_$corner" : "dslash_tile_${mode}_$corner"}]
write_timing_model -library_name $library $build/views/$library.lib
if {$mode eq "func" && $corner eq "ss"} {
    write_abstract_lef $build/views/dslash_tile.lef
}

# TIMING AT THIS CORNER
set report $build/views/model/[string map {dslash_tile timing} $library].rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 10 -digits 1 >> $report
