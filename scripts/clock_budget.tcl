# Worst slack of the paths between clk and cfg_clk at each corner, which
# bounds the skew that the top may leave between the two clock ports.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF_FILE)
source scripts/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

proc worst {corner side from to} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner \
        -from [get_clocks $from] -to [get_clocks $to] -format end -group_path_count 1 -digits 1]
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            return $slack
        }
    }
    error "no path from $from to $to at $corner ($side)"
}

set report [open $::env(REPORT_FILE) w]
foreach corner {ss ff} {
    foreach {from to} {clk cfg_clk cfg_clk clk} {
        set line [format "%-2s %-7s to %-7s setup %7.1f ps  hold %7.1f ps" $corner $from $to \
            [worst $corner max $from $to] [worst $corner min $from $to]]
        puts $line
        puts $report $line
    }
}
close $report
