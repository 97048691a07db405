source flow/level.tcl
source scripts/corners.tcl
read_db $build/stitch/dslash_tile.odb
read_sdc constraints/func.sdc
source flow/parasitics.tcl
source flow/hold_repair.tcl
set_routing_layers -signal M2-M7 -clock M5-M6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

proc distance {a b} {
    lassign [$a getAvgXY] - ax ay
    lassign [$b getAvgXY] - bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# SRAM CLOCK PINS
# The tree builder would give the six macros a tree of their own, clocked
# well ahead of the registers. Their clock pins leave the clock net here
# and join the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        $pin disconnect
        lappend macro_clocks $pin
    }
}

# CLOCK TREES
# BUFx12 throughout. The wire estimate for clocks is M5's. CTS_ARGS holds
# the tree builder's own bound on skew, so that it spends none on data
# paths.
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list BUFx12_ASAP7_75t_L \
    -apply_ndr none \
    {*}$::env(CTS_ARGS)

# Every clock net above the registers routes at double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^SDF|^DLL} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "trunk nets with double width and spacing: $trunks"

# The nets of the ungated clk tree that drive registers or clock gates,
# reached from the port through buffers alone.
proc clock_tree_nets {} {
    set found {}
    set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set feeds 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                set feeds 1
            }
        }
        if {$feeds && [driver_of $net] ne ""} {
            lappend found $net
        }
    }
    return $found
}

# MACRO CLOCKS
# Each macro's clock pin joins the leaf net whose driver is nearest. Its
# own clock buffer, aimed 45 ps ahead of the registers, missed that aim at
# FF by up to 52 ps even when tried on every tree net, and put 867 hold
# buffers at SRAM inputs against 99 without it (run 31).
source scripts/clock_report.tcl
set_propagated_clock [all_clocks]
set tree_nets [clock_tree_nets]
foreach pin $macro_clocks {
    set nearest ""
    foreach net $tree_nets {
        set length [distance $pin [driver_of $net]]
        if {$nearest eq "" || $length < $nearest_length} {
            set nearest $net
            set nearest_length $length
        }
    }
    $pin connect $nearest
    puts "[[$pin getInst] getName] clock pin on [$nearest getName]"
}

# CFG_CLK BALANCE
# Paths between the clocks are single-cycle, so cfg_clk's small tree is
# delayed at its root by a chain of buffers by the pin until its mean
# arrival at SS meets clk's.
estimate_parasitics -placement

proc mean_gap {} {
    expr {[mean [dict values [register_arrivals clk ss]]] - [mean [dict values [register_arrivals cfg_clk ss]]]}
}

proc delay_root {count} {
    set port [[ord::get_db_block] findBTerm cfg_clk]
    set box [$port getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu) + 2.0}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list $x $y] -buffer_name cfg_clk_delay -net_name cfg_clk_delay
    }
    estimate_parasitics -placement
}

set gap [mean_gap]
delay_root 1
set step [expr {$gap - [mean_gap]}]
set count [expr {max(0, int(round([mean_gap] / $step)))}]
delay_root $count
puts [format "cfg_clk root: %d delay buffers of %.1f each, gap to clk %.1f before, %.1f after" \
    [expr {$count + 1}] $step $gap [mean_gap]]

# PORT BUDGETS
# The constraints are read again with the tree built, so that port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/port_skew.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $build/cts
report_clock_latency -digits 1 > $build/cts/latency_before_repair.rpt

# PORT REGISTER SKEW
# The tree builder's estimate misses the detours that clock nets take
# through the crowded spine, which global routes show. A port register
# more than 6 ps from the mean arrival, or the clock gate in front of
# it, moves to the net of the ungated clk tree that brings it nearest
# the mean.
proc pin_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no clk arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The pin that may move: the register's own clock pin on the ungated
# tree, or that of the clock gate in front of it.
proc ungated_pin {pin} {
    set tree [clock_tree_nets]
    while {[lsearch -exact $tree [$pin getNet]] < 0} {
        set driver [driver_of [$pin getNet]]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set pin [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
            set pin [$inst findITerm A]
        } else {
            return ""
        }
    }
    return $pin
}

global_route
estimate_parasitics -global_routing
set arrivals [register_arrivals clk ss]
set mean_arrival [mean [dict values $arrivals]]
set moves {}
foreach name [port_registers] {
    if {![dict exists $arrivals $name]} {
        continue
    }
    set off [expr {[dict get $arrivals $name] - $mean_arrival}]
    if {abs($off) <= 6} {
        continue
    }
    set pin [[$block findInst [string map {[ \\[ ] \\]} $name]] findITerm CLK]
    set pin [ungated_pin $pin]
    if {$pin ne ""} {
        dict lappend moves $pin $off
    }
}

set candidates {}
foreach net [clock_tree_nets] {
    set driver [driver_of $net]
    lappend candidates [list $net $driver [pin_arrival [pin_name $driver]]]
}
dict for {pin offsets} $moves {
    set now [pin_arrival [pin_name $pin]]
    set target [expr {$now - [mean $offsets]}]
    set best ""
    set best_gap [expr {abs($now - $target)}]
    foreach candidate $candidates {
        lassign $candidate net driver at
        set length [expr {[distance $pin $driver] / double($dbu)}]
        set gap [expr {abs($at + 0.15 * $length - $target)}]
        if {$length < 60 && $gap < $best_gap - 5} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best ne ""} {
        move_pin $pin $best
        puts [format "%s moved to %s, %+.1f ps from the mean before" [pin_name $pin] [$best getName] [mean $offsets]]
    }
}

# SCAN CHAINS
# With every register on its final leaf, each chain is put in leaf order,
# and long hops get their buffers.
source flow/restitch.tcl
estimate_parasitics -placement
repair_design

# TIMING REPAIR
repair_timing -setup -setup_margin 0
repair_hold 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 1 > $build/cts/latency.rpt
report_clock_skew -digits 1 > $build/cts/skew.rpt
report_cts -out_file $build/cts/cts.rpt
report_design_area > $build/cts/area.rpt
report_worst_slack -max -digits 1 > $build/cts/timing.rpt
report_tns -max -digits 1 >> $build/cts/timing.rpt
report_worst_slack -min -digits 1 >> $build/cts/timing.rpt
report_tns -min -digits 1 >> $build/cts/timing.rpt
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 1 >> $build/cts/timing.rpt
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1 >> $build/cts/timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/cts/timing.rpt

write_db $build/cts/dslash_tile.odb
write_def $build/cts/dslash_tile.def
