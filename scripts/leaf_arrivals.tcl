# Clock arrival at FF at every end of the leaves in LEAF_NETS (a file of
# net names), one line an end: net, end pin, arrival in ps.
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

set block [ord::get_db_block]
set names [open $::env(LEAF_NETS)]
set leaves [lsearch -all -inline -not [split [read $names] \n] ""]
close $names
set report [open $::env(REPORT_FILE) w]
foreach name $leaves {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no leaf net $name"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        # A flop's arrival opens the paths that it launches; a clock
        # gate's closes the check on its enable.
        set gate "[[$iterm getInst] getName]/ENA"
        if {[llength [get_pins -quiet $gate]] == 1} {
            with_output_to_variable text [list report_checks -path_delay min -scenes ff -to [get_pins $gate] -digits 2]
        } else {
            with_output_to_variable text [list report_checks -path_delay min -scenes ff -from [get_pins $pin] -digits 2]
        }
        set arrival ""
        foreach line [split $text \n] {
            if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock network delay} $line -> time]} {
                set arrival $time
                if {[llength [get_pins -quiet $gate]] != 1} {
                    break
                }
            }
        }
        if {$arrival eq ""} {
            error "no clock arrival at $pin"
        }
        puts $report [format "%s %s %.2f" $name $pin $arrival]
    }
}
close $report
