source flow/level.tcl
# One corner a session, named by VIEW_CORNER (ss or ff), because with both
# loaded every view would take the slow corner's clock-to-output.
set ::corners [list $::env(VIEW_CORNER)]
set corner $::env(VIEW_CORNER)
source scripts/corners.tcl
read_db $build/eco/dslash_tile.odb
file mkdir $build/views/model

# CONSTRAINTS
# The ports keep their driving cell, except the clock ports, whose cell
# would go into every arc of the model.
set text [read [set file [open constraints/func.sdc]]]
close $file
if {![regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]} {
    error "constraints/func.sdc sets no driving cell on all inputs"
}
set file [open $build/views/model/func_$corner.sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $build/views/model/func_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build/final/dslash_tile.spef

# VIEWS
write_timing_model -library_name dslash_tile_$corner $build/views/dslash_tile_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef $build/views/dslash_tile.lef
}

# TIMING AT THIS CORNER
report_worst_slack -max -digits 1 > $build/views/model/timing_$corner.rpt
report_tns -max -digits 1 >> $build/views/model/timing_$corner.rpt
report_worst_slack -min -digits 1 >> $build/views/model/timing_$corner.rpt
report_tns -min -digits 1 >> $build/views/model/timing_$corner.rpt
report_checks -path_delay max -format end -group_path_count 10 -digits 1 >> $build/views/model/timing_$corner.rpt
report_checks -path_delay min -format end -group_path_count 10 -digits 1 >> $build/views/model/timing_$corner.rpt
