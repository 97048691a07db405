# Worst slack of the paths between clk and cfg_clk at each corner, which
# bounds the skew that the top may leave between the two clock ports. At
# FF the hold slack from clk to cfg_clk must reach the level's published
# later bound, and that from cfg_clk to clk its earlier bound. CLOCK_BUDGET
# gives other bounds, to see the check fail.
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

source flow/level.tcl
if {[info exists ::env(CLOCK_BUDGET)]} {
    set clock_budget $::env(CLOCK_BUDGET)
}
lassign $clock_budget budget_later budget_earlier
set report [open $::env(REPORT_FILE) w]
set failed 0
foreach corner {ss ff} {
    foreach {from to} {clk cfg_clk cfg_clk clk} {
        set hold [worst $corner min $from $to]
        set line [format "%-2s %-7s to %-7s setup %7.1f ps  hold %7.1f ps" $corner $from $to \
            [worst $corner max $from $to] $hold]
        puts $line
        puts $report $line
        set hold_at_ff($from) $hold
    }
}
foreach {from bound text} [list clk $budget_later later cfg_clk $budget_earlier earlier] {
    set ok [expr {$hold_at_ff($from) >= $bound}]
    set line [format "%-4s cfg_clk may arrive %.1f ps %s than clk at FF, published %d ps" \
        [expr {$ok ? "ok" : "FAIL"}] $hold_at_ff($from) $text $bound]
    puts $line
    puts $report $line
    if {!$ok} {
        set failed 1
    }
}
close $report
if {$failed} {
    exit 1
}
