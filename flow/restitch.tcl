# SCAN CHAIN ORDER BY CLOCK TREE LEAF
# Sourced by cts.tcl once the clock trees stand. The chains that the
# stitch stage made keep their scan ports, their members and the cfg_clk
# flops at the end behind the lockup latch; only the order inside each
# chain changes. A hop between flops on different leaves of the tree
# carries the skew between those leaves, which at FF was often more than
# clock-to-output can cover, and hold repair put buffers on it. So each
# chain now takes the flops of one leaf net one after another.
#
# Order: the flops of a chain are grouped by the net on their clock pin.
# A group comes where the stitch stage's serpentine first reached one of
# its flops, and inside a group the flops keep their serpentine order.
# The chain files are written again into build/LEVEL/cts.

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_output_net {inst} {
    foreach name {QN Q Y} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL" && $pin ne ""} {
            set net [$pin getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
                $pin connect $net
            }
            return $net
        }
    }
    error "[$inst getName] has no output for its chain"
}

# The scan element that drives a pin's net, through the buffers that
# repair put between them: a scan flop, the lockup latch or a scan_in
# buffer.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq ""} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no scan source"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DLL)} $master] || [string match scan_in_buffer_* [$inst getName]]} {
            return $inst
        }
        if {![regexp {^(BUF|HB)} $master]} {
            error "[[$iterm getInst] getName] takes its scan input from [$inst getName] ($master)"
        }
        set net [[$inst findITerm A] getNet]
    }
}

set restitch_block [ord::get_db_block]
set chain_count 8

# The chains as the stitch stage left them: each element's successor.
set next_of {}
set latch_clock_pin {}
# Spare flops (spare_*) are on no chain.
foreach inst [$restitch_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match SDF* $master]} {
        dict set next_of [scan_source [$inst findITerm SI]] $inst
    } elseif {[string match DLL* $master]} {
        dict set next_of [scan_source [$inst findITerm D]] $inst
    }
}
set chain_end_pins {}
for {set index 0} {$index < $chain_count} {incr index} {
    # The pin that takes the chain's last output: the first cell on the
    # way to the scan_out port. Repair may have put one buffer on the last
    # flop's functional loads and the port together. Such a buffer stays
    # with its flop, and the pin after it moves to the new last flop.
    set net [[$restitch_block findBTerm "scan_out\[$index\]"] getNet]
    set pin ""
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq ""} {
            error "scan_out\[$index\] has no driver"
        }
        set inst [$driver getInst]
        if {[regexp {^(SDF|DLL)} [[$inst getMaster] getName]]} {
            break
        }
        set path_loads [expr {$pin eq "" ? 0 : 1}]
        if {[llength [$net getITerms]] - 1 > $path_loads || ($pin ne "" && [llength [$net getBTerms]] > 0)} {
            if {$pin eq ""} {
                error "scan_out\[$index\] shares its net with other loads of [$inst getName]"
            }
            puts "restitch: chain $index ends at [pin_name $pin], after [$inst getName], which drives other loads too"
            break
        }
        set pin [$inst findITerm A]
        set net [$pin getNet]
    }
    if {$pin eq ""} {
        error "scan_out\[$index\] is driven by a flop without a buffer"
    }
    dict set chain_end_pins $index $pin
}

set members {}
set latches {}
for {set index 0} {$index < $chain_count} {incr index} {
    set element [$restitch_block findInst "scan_in_buffer_$index"]
    set clk_flops {}
    set config_flops {}
    set latch ""
    while {[dict exists $next_of $element]} {
        set element [dict get $next_of $element]
        if {[string match DLL* [[$element getMaster] getName]]} {
            set latch $element
        } elseif {$latch eq ""} {
            lappend clk_flops $element
        } else {
            lappend config_flops $element
        }
    }
    dict set members $index [list $clk_flops $config_flops]
    dict set latches $index $latch
}

# Leaf order inside one stretch of a chain.
proc leaf_order {flops} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    foreach leaf [dict keys $groups] {
        set order [concat $order [dict get $groups $leaf]]
    }
    list $order [dict size $groups]
}

proc move_scan_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

file mkdir $build/cts
set report [open $build/cts/chains.txt w]
set lengths_file [open $build/cts/chain_lengths.hex w]
set hops_across 0
set orders {}
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [dict get $members $index] clk_flops config_flops
    lassign [leaf_order $clk_flops] clk_order clk_groups
    lassign [leaf_order $config_flops] config_order config_groups
    incr hops_across [expr {$clk_groups - 1 + max(0, $config_groups - 1)}]
    set latch [dict get $latches $index]

    set previous [scan_output_net [$restitch_block findInst "scan_in_buffer_$index"]]
    foreach inst $clk_order {
        move_scan_pin [$inst findITerm SI] $previous
        set previous [scan_output_net $inst]
    }
    if {$latch ne ""} {
        # The latch takes its clock from the leaf of the flop before it.
        set last [lindex $clk_order end]
        move_scan_pin [$latch findITerm D] $previous
        move_scan_pin [$latch findITerm CLK] [[$last findITerm CLK] getNet]
        set previous [scan_output_net $latch]
        puts $report "chain $index lockup [$latch getName] after [$last getName]"
    }
    foreach inst $config_order {
        move_scan_pin [$inst findITerm SI] $previous
        set previous [scan_output_net $inst]
    }
    move_scan_pin [dict get $chain_end_pins $index] $previous

    set order [concat $clk_order $config_order]
    dict set orders $index $order
    puts $report "chain $index length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    puts $lengths_file [format %08x [llength $order]]
}
close $lengths_file
foreach index [lsort -integer [dict keys $orders]] {
    foreach inst [dict get $orders $index] {
        puts $report "$index [$inst getName]"
    }
}
close $report

# Buffers that served only the old hops are left without loads.
set removed 1
set removed_total 0
while {$removed} {
    set removed 0
    foreach inst [$restitch_block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isFixed]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            incr removed_total
        }
    }
}
puts "restitch: chains ordered by clock leaf, $hops_across hops between leaves, $removed_total unloaded buffers removed"
