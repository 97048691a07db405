set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set out $::env(OUT_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $layout/dslash_tile.def
source scripts/corners.tcl
file mkdir $out
file copy -force $layout/dslash_tile.def $out/dslash_tile.def

# NETLIST
# Taps, fillers and decaps have no function and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/dslash_tile.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both the
# SS and the FF corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/dslash_tile.spef

# TIMING
# Worst and total negative slack at each corner, from the worst end of
# each path group and from every end that fails.
proc corner_figures {corner side} {
    set worst ""
    set total 0.0
    foreach limit {{-group_path_count 1} {-group_path_count 100000 -slack_max 0}} {
        with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format end \
            -endpoint_path_count 1 -digits 3 {*}$limit]
        foreach line [split $text \n] {
            if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
                continue
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0 && [lindex $limit end] == 0} {
                set total [expr {$total + $slack}]
            }
        }
    }
    format "%-2s %-5s worst %8.1f ps  total %10.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $out/dslash_tile.spef
set summary [open $out/timing_summary.txt w]
foreach corner $::corners {
    foreach side {max min} {
        puts $summary [corner_figures $corner $side]
    }
}
close $summary
report_worst_slack -max -digits 1 > $out/timing.rpt
report_worst_slack -min -digits 1 >> $out/timing.rpt
foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 >> $out/timing.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $out/timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.rpt
