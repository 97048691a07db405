source flow/level.tcl
source scripts/corners.tcl
read_db $build/route/dslash_tile.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
set_routing_layers -signal M2-M7 -clock M5-M6
source scripts/clock_report.tcl
file mkdir $build/skew

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set platform $::env(PLATFORM_DIR)

# Port registers are moved beyond 15 ps of their clock's mean, and the
# stage fails if one is still beyond 20 ps once the moved nets are
# routed and extracted. The clock report judges the final layout at 30.
set move_limit 15.0
set stage_limit 20.0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no clk arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

proc distance {a b} {
    lassign [$a getAvgXY] - ax ay
    lassign [$b getAvgXY] - bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Every driven net of the ungated clk tree, trunks included.
proc clock_tree_nets {} {
    set found {}
    set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
        if {[driver_of $net] ne ""} {
            lappend found $net
        }
    }
    return $found
}

# The pin that may move: the register's own clock pin on the ungated
# tree, or that of the clock gate in front of it.
proc ungated_pin {pin tree} {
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

# Offset of each port register from its clock's mean, at every corner,
# as a dict of name to a dict of corner to offset.
proc port_offsets {} {
    set ports [port_registers]
    set offsets {}
    foreach corner $::corners {
        foreach clock {clk cfg_clk} {
            set arrivals [register_arrivals $clock $corner]
            set average [mean [dict values $arrivals]]
            foreach name $ports {
                if {[dict exists $arrivals $name]} {
                    dict set offsets $name clock $clock
                    dict set offsets $name $corner [expr {[dict get $arrivals $name] - $average}]
                }
            }
        }
    }
    return $offsets
}

proc worst_offset {offsets} {
    set worst 0.0
    set worst_name ""
    dict for {name entry} $offsets {
        foreach corner $::corners {
            if {abs([dict get $entry $corner]) > abs($worst)} {
                set worst [dict get $entry $corner]
                set worst_name "$name at [string toupper $corner]"
            }
        }
    }
    return [list $worst $worst_name]
}

proc beyond {offsets limit} {
    set names {}
    dict for {name entry} $offsets {
        foreach corner $::corners {
            if {abs([dict get $entry $corner]) > $limit} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Port registers of clk by the pin that may move, with their offsets at
# SS and their worst offset at any corner.
proc groups_of {offsets tree} {
    set groups {}
    dict for {name entry} $offsets {
        if {[dict get $entry clock] ne "clk"} {
            continue
        }
        set pin [[[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] findITerm CLK]
        set pin [ungated_pin $pin $tree]
        if {$pin eq ""} {
            continue
        }
        dict lappend groups $pin [dict get $entry ss]
        foreach corner $::corners {
            set off [expr {abs([dict get $entry $corner])}]
            if {![dict exists $groups score,$pin] || $off > [dict get $groups score,$pin]} {
                dict set groups score,$pin $off
            }
        }
    }
    return $groups
}

# ROUNDS
# Each round measures the port registers on the latest extraction and
# moves the pins of the groups beyond the move limit. A move that left
# its group worse is taken back in the next round, and that net is not
# tried again for the pin. Touched nets are routed again and extracted.
# The layout is written before each extraction.
foreach corner $::corners {
    read_spef -corner $corner $build/skew/routed/dslash_tile.spef
}
define_process_corner -ext_model_index 0 rules
set tree [clock_tree_nets]
set moved 0
set last {}
set excluded {}
for {set round 1} {$round <= 8} {incr round} {
    set offsets [port_offsets]
    lassign [worst_offset $offsets] worst worst_name
    set groups [groups_of $offsets $tree]
    puts [format "skew: round %d, %d port registers, worst %+.1f ps (%s), %d beyond %.0f ps" \
        $round [dict size $offsets] $worst $worst_name [llength [beyond $offsets $move_limit]] $move_limit]

    set chosen {}
    set touched {}
    set reverted {}
    foreach entry $last {
        lassign $entry pin old_net new_net before
        set after [dict get $groups score,$pin]
        if {$after > $before + 0.5} {
            lappend chosen [list $pin $old_net]
            dict set touched [$old_net getName] 1
            dict set touched [$new_net getName] 1
            dict lappend excluded $pin $new_net
            dict set reverted $pin 1
            puts [format "skew: %s back to %s, %.1f ps on %s against %.1f before" \
                [pin_name $pin] [$old_net getName] $after [$new_net getName] $before]
        }
    }

    # MOVES
    # The group's pin moves to the tree net whose driver, plus 0.15 ps a
    # micron of new wire, centres the group on the mean at SS.
    set candidates {}
    foreach net $tree {
        set driver [driver_of $net]
        lappend candidates [list $net $driver [pin_arrival [pin_name $driver]]]
    }
    set last {}
    dict for {pin offsets_here} $groups {
        if {[string match score,* $pin] || [dict exists $reverted $pin]} {
            continue
        }
        set score [dict get $groups score,$pin]
        if {$score <= $move_limit} {
            continue
        }
        set low [tcl::mathfunc::min {*}$offsets_here]
        set high [tcl::mathfunc::max {*}$offsets_here]
        set centre [expr {($low + $high) / 2.0}]
        set now [pin_arrival [pin_name $pin]]
        set target [expr {$now - $centre}]
        set best ""
        set best_gap [expr {$score - 3}]
        foreach candidate $candidates {
            lassign $candidate net driver at
            if {$net eq [$pin getNet] || ([dict exists $excluded $pin] && $net in [dict get $excluded $pin])} {
                continue
            }
            set length [expr {[distance $pin $driver] / double($dbu)}]
            set gap [expr {abs($at + 0.15 * $length - $target) + ($high - $low) / 2.0}]
            if {$length < 80 && $gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
        if {$best eq ""} {
            puts [format "skew: %s stays, %.1f ps, no nearer tree net" [pin_name $pin] $score]
            continue
        }
        set old_net [$pin getNet]
        dict set touched [$old_net getName] 1
        dict set touched [$best getName] 1
        puts [format "skew: %s from %s to %s, %.1f ps before, %.1f ps expected" \
            [pin_name $pin] [$old_net getName] [$best getName] $score $best_gap]
        lappend chosen [list $pin $best]
        lappend last [list $pin $old_net $best $score]
    }
    if {![llength $chosen]} {
        break
    }

    # REROUTE
    global_route -start_incremental
    foreach move $chosen {
        lassign $move pin net
        $pin disconnect
        $pin connect $net
        incr moved
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/skew/drc.rpt -verbose 1
    write_db $build/skew/dslash_tile.odb
    write_def $build/skew/dslash_tile.def

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/skew/check.spef
    foreach corner $::corners {
        read_spef -corner $corner $build/skew/check.spef
    }
}
if {!$moved} {
    write_db $build/skew/dslash_tile.odb
    write_def $build/skew/dslash_tile.def
}

# CHECK
set offsets [port_offsets]
lassign [worst_offset $offsets] worst worst_name
set remaining [beyond $offsets $stage_limit]
puts [format "skew: %d pins moved, worst %+.1f ps (%s), %d beyond %.0f ps" \
    $moved $worst $worst_name [llength $remaining] $stage_limit]
set report [open $build/skew/skew.rpt w]
dict for {name entry} $offsets {
    puts $report [format "%-8s %+6.1f %+6.1f %s" [dict get $entry clock] [dict get $entry ss] [dict get $entry ff] $name]
}
close $report
if {[llength $remaining]} {
    puts "skew: port registers beyond $stage_limit ps: $remaining"
    exit 1
}
