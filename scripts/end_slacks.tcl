# Worst setup at SS and hold at FF into each pin of END_PINS (a file of
# instance/pin names), by where the paths start: the input ports, clk or
# cfg_clk. A line "through PIN" gives the worst paths through that pin.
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
    if {$from eq "through"} {
        set path_args [list -through [get_pins $pin]]
    } elseif {$from eq "ports"} {
        set path_args [list -from [all_inputs] -to [get_pins $pin]]
    } else {
        set path_args [list -from [get_clocks $from] -to [get_pins $pin]]
    }
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene {*}$path_args \
        -format end -group_path_count 1 -digits 1]
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            return $slack
        }
    }
    if {[string match "*No paths found*" $text]} {
        return "--"
    }
    error "no slack in the $side report at $scene from $from to $pin"
}

set pins [open $::env(END_PINS)]
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-44s %-8s %10s %10s" end from "setup SS" "hold FF"]
foreach pin [split [read $pins] \n] {
    if {$pin eq ""} {
        continue
    }
    set starts {ports clk cfg_clk}
    if {[regexp {^through (.*)$} $pin -> pin]} {
        set starts through
    }
    if {[llength [get_pins -quiet $pin]] != 1} {
        error "no pin $pin"
    }
    foreach from $starts {
        puts $report [format "%-44s %-8s %10s %10s" $pin $from [worst max ss $from $pin] [worst min ff $from $pin]]
    }
}
close $pins
close $report
