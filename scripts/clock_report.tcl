# Registers that a port reaches, or that reach a port, through logic
# alone. Clocks and scan_en, which is held in every mode, are left out.
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach direction {INPUT OUTPUT} {
        set pending {}
        foreach term [$block getBTerms] {
            if {[$term getIoType] ne $direction || [$term getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$term getName] in {clk cfg_clk scan_en}} {
                continue
            }
            if {[$term getNet] ne "NULL"} {
                lappend pending [$term getNet]
            }
        }
        set seen {}
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {[dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                set forward [expr {$direction eq "INPUT"}]
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
                    if {![string match ICG* [$master getName]]} {
                        dict set found [string map {\\ {}} [$inst getName]] 1
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                        lappend pending [$other getNet]
                    }
                }
            }
        }
    }
    dict keys $found
}

# Clock latency of each register of a clock at one corner, midway
# between early and late, in the session's time unit. Clock gates and
# macros are no registers here.
proc register_arrivals {clock corner} {
    set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            dict set found [string map {\\ {}} [get_full_name [$pin instance]]] [expr {($early + $late) / 2 - $rise}]
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# One line a clock and corner: registers, insertion delay, spread, and
# the port registers' largest distance from the mean.
proc clock_report {clocks corners limit} {
    set ports {}
    foreach name [port_registers] {
        dict set ports $name 1
    }
    set lines {}
    set misses 0
    foreach corner $corners {
        foreach clock $clocks {
            set arrivals [register_arrivals $clock $corner]
            set values [dict values $arrivals]
            set average [mean $values]
            set worst 0.0
            set worst_name ""
            set port_count 0
            dict for {name time} $arrivals {
                if {![dict exists $ports $name]} {
                    continue
                }
                incr port_count
                set off [expr {$time - $average}]
                if {abs($off) > abs($worst)} {
                    set worst $off
                    set worst_name $name
                }
                if {abs($off) > $limit} {
                    incr misses
                }
            }
            lappend lines [format "%-3s %-8s registers %5d  mean %6.1f  min %6.1f  max %6.1f  port registers %4d  worst %+6.1f %s" \
                $corner $clock [llength $values] $average [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                $port_count $worst $worst_name]
        }
    }
    lappend lines "port registers beyond $limit of their clock's mean: $misses"
    return $lines
}

# A flow stage that sources this file takes the procs alone.
if {![info exists ::env(DEF_FILE)]} {
    return
}

# STANDALONE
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
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    source flow/parasitics.tcl
    estimate_parasitics -placement
}

set report [open $::env(REPORT_FILE) w]
set lines [clock_report {clk cfg_clk} {ss ff} 30]
foreach line $lines {
    puts $line
    puts $report $line
}

# MACROS
# Each SRAM's clock arrival, and how far ahead of the registers' mean
# arrival it comes (negative: after it).
foreach corner {ss ff} {
    set average [mean [dict values [register_arrivals clk $corner]]]
    foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $inst/clk]]
        if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            error "no clk arrival at $inst/clk"
        }
        set at [expr {($early + $late) / 2.0}]
        set line [format "%-3s macro %-22s clock %6.1f  %+6.1f ahead of the registers' mean" $corner $inst $at [expr {$average - $at}]]
        puts $line
        puts $report $line
    }
}
close $report

# A port register beyond 30 ps of its clock's mean fails the check.
if {![regexp {: ([0-9]+)$} [lindex $lines end] -> misses] || $misses > 0} {
    exit 1
}
