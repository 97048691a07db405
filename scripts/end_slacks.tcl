# Worst setup at SS and hold at FF into each pin of END_PINS (a file of
# instance/pin names), by where the paths start: the input ports, clk or
# cfg_clk.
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

proc worst {side scene from pin} {
    set from_arg [expr {$from eq "ports" ? [list -from [all_inputs]] : [list -from [get_clocks $from]]}]
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene {*}$from_arg \
        -to [get_pins $pin] -format end -group_path_count 1 -digits 1]
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            return $slack
        }
    }
    return "--"
}

set pins [open $::env(END_PINS)]
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-44s %-8s %10s %10s" end from "setup SS" "hold FF"]
foreach pin [split [read $pins] \n] {
    if {$pin eq ""} {
        continue
    }
    if {[llength [get_pins -quiet $pin]] != 1} {
        error "no pin $pin"
    }
    foreach from {ports clk cfg_clk} {
        puts $report [format "%-44s %-8s %10s %10s" $pin $from [worst max ss $from $pin] [worst min ff $from $pin]]
    }
}
close $pins
close $report
