set platform $::env(PLATFORM_DIR)
set report_file $::env(DRC_REPORT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(FINAL_DEF)

# WHOLE DIE
# The start layout checks clean over the whole die, so any mark here comes
# from the ECO's wiring.
file delete $report_file
drt::check_drc -output_file $report_file
if {![file exists $report_file]} {
    error "check_eco_drc: no report written to $report_file"
}
set report [open $report_file]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "check_eco_drc: $violations violations in $::env(FINAL_DEF)"
if {$violations > 0} {
    error "check_eco_drc: $violations violations, listed in $report_file"
}
