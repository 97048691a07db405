source flow/level.tcl
source flow/libraries.tcl
read_db $build/place/dslash_tile.odb
read_sdc constraints/func.sdc
source flow/parasitics.tcl
estimate_parasitics -placement

# GROUPS
# Each group is a title, the cells that its paths start from and the
# cells they end at. A group whose cells the level lacks is left out.
set groups {
    {"lane 4 accumulate loop" u_array.g_lane4.u_lane.* u_array.g_lane4.u_lane.g_bank.*}
    {"lane 4 into the normalizer" u_array.g_lane4.u_lane.* u_normalize.*}
    {"lanes 0 to 3 into the normalizer" u_array.g_lane[*].u_lane.* u_normalize.*}
    {"normalizer sum and rounding" u_normalize.* u_normalize.*}
    {"broadcast V into the lanes" u_project.bus_v* u_array.*}
    {"broadcast W into lane 4" u_link.bus_w* u_array.*}
    {"link unit into the lanes" u_link.* u_array.*}
}

set report [open $build/place/group_paths.rpt w]
foreach group $groups {
    lassign $group title from to
    set starts [get_cells -quiet $from]
    set ends [get_cells -quiet $to]
    if {![llength $starts] || ![llength $ends]} {
        continue
    }
    with_output_to_variable text {report_checks -path_delay max -from $starts -to $ends -format end -digits 1}
    set line [lsearch -inline -regexp [split $text \n] {\((MET|VIOLATED)\)$}]
    puts $report "$title\n   [string trim $line]"
    puts "$title: [lindex $line end-1]"
}
puts $report ""
foreach group [lrange $groups 0 1] {
    lassign $group title from to
    set starts [get_cells -quiet $from]
    if {[llength $starts]} {
        with_output_to_variable text {report_checks -path_delay max -from $starts -to [get_cells $to] -fields {fanout cap} -digits 1}
        puts $report "$title, worst path\n$text"
    }
}
close $report
