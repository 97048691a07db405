source flow/level.tcl
source flow/libraries.tcl
read_db $build/place/dslash_tile.odb
read_sdc constraints/func.sdc
source flow/parasitics.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_center {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches through
# clock gates and buffers.
proc clock_root {net} {
    while {1} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set pin [driver_of $net]
        if {$pin eq ""} {
            return ""
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
}

set core_flops {}
set config_flops {}
# Spare flops (spare_*) sit on no chain and no clock until an ECO takes
# one.
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    switch $root {
        clk {lappend core_flops $inst}
        cfg_clk {lappend config_flops $inst}
        default {error "flop [$inst getName] has no clock from a port"}
    }
}
set total [expr {[llength $core_flops] + [llength $config_flops]}]
puts "scan flops: [llength $core_flops] on clk, [llength $config_flops] on cfg_clk"

# SCAN ENABLE
# The buffers that placement put on scan_en are taken out, and every
# scan enable pin that they served goes back onto the port's net. The
# tree is built anew once the chains stand.
set scan_enable [$block findNet scan_en]
set enable_pins {}
set removed {}
set pending [list $scan_enable 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {INV} $master]}]
            lappend removed $inst
        } elseif {$pin in {SE SI} && !$inverted} {
            lappend enable_pins $iterm
        } else {
            error "scan_en reaches [$inst getName]/$pin"
        }
    }
}
foreach iterm $enable_pins {
    move_pin $iterm $scan_enable
}
foreach inst $removed {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan_en: [llength $removed] buffers removed, [llength $enable_pins] pins"

# CHAIN ORDER
# The die is cut into eight strips from west to east with equal flop
# counts. Each chain runs north through the west half of its strip and
# back south through the east half, in a serpentine of 5.4 um bands, so
# that it starts and ends by the scan pins on the south edge. The
# cfg_clk flops close the chain whose strip holds them, behind a lockup
# latch, and that strip takes fewer clk flops to keep the lengths equal.
proc flop_x {inst} {
    lindex [center [$inst findITerm CLK]] 0
}

proc serpentine {flops band north} {
    set keyed {}
    foreach inst $flops {
        lassign [center [$inst findITerm CLK]] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 == ($north ? 0 : 1) ? $x : -$x}]
        lappend keyed [list [expr {$north ? $row : -$row}] $along $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    lmap item $ordered {lindex $item 2}
}

set keyed [lmap inst $core_flops {list [flop_x $inst] $inst}]
set core_flops [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]

set config_x 0.0
set config_names {}
foreach inst $config_flops {
    set config_x [expr {$config_x + [flop_x $inst]}]
    dict set config_names [$inst getName] 1
}
set config_x [expr {[llength $config_flops] ? $config_x / [llength $config_flops] : 0}]

set base [expr {$total / $chains}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$base + ($chain < $total % $chains ? 1 : 0)}]
}
set config_strip 0
set count 0
for {set chain 0} {$chain < $chains} {incr chain} {
    incr count [lindex $lengths $chain]
    if {$count >= [llength $core_flops]} {
        set config_strip $chain
        break
    }
    if {[flop_x [lindex $core_flops [expr {$count - 1}]]] >= $config_x} {
        set config_strip $chain
        break
    }
}

set strips {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [lindex $lengths $chain]
    if {$chain == $config_strip} {
        incr size -[llength $config_flops]
    }
    lappend strips [lrange $core_flops $first [expr {$first + $size - 1}]]
    incr first $size
}

# Chains take their scan ports from west to east by the middle of each
# port pair.
set pairs {}
for {set index 0} {$index < $chains} {incr index} {
    set x_in [lindex [port_center "scan_in\[$index\]"] 0]
    set x_out [lindex [port_center "scan_out\[$index\]"] 0]
    lappend pairs [list $index [expr {($x_in + $x_out) / 2.0}] $x_in $x_out]
}
set pairs [lsort -real -index 1 $pairs]

set band [expr {5.4 * $dbu}]
set orders {}
for {set strip 0} {$strip < $chains} {incr strip} {
    set flops [lindex $strips $strip]
    set xs [lsort -real [lmap inst $flops {flop_x $inst}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach inst $flops {
        if {[flop_x $inst] < $middle} {
            lappend west $inst
        } else {
            lappend east $inst
        }
    }
    lassign [lindex $pairs $strip] index - x_in x_out
    if {$x_in <= $x_out} {
        set order [concat [serpentine $west $band 1] [serpentine $east $band 0]]
    } else {
        set order [concat [serpentine $east $band 1] [serpentine $west $band 0]]
    }
    if {$strip == $config_strip} {
        set order [concat $order [serpentine $config_flops $band 1]]
    }
    dict set orders $index $order
}

# STITCHING
# ASAP7's scan flops have QN only, so each stage inverts and a chain of
# odd length hands its input out inverted.
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

file mkdir $build/stitch
set report [open $build/stitch/chains.txt w]
set lengths_file [open $build/stitch/chain_lengths.hex w]
for {set index 0} {$index < $chains} {incr index} {
    set order [dict get $orders $index]

    # scan input buffer by the pin
    set input_net [$block findNet "scan_in\[$index\]"]
    lassign [port_center "scan_in\[$index\]"] x y
    set buffer [new_cell BUFx4_ASAP7_75t_L "scan_in_buffer_$index" $x $y]
    set previous [new_net "scan_in_${index}_buffered"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $previous

    set previous_inst ""
    foreach inst $order {
        set config [dict exists $config_names [$inst getName]]
        if {$config && $previous_inst ne "" && ![dict exists $config_names [$previous_inst getName]]} {
            # Lockup latch: open while the clk flop's clock is low, so the
            # cfg_clk flop behind it sees the bit half a cycle late and
            # skew between the two trees can't race it.
            lassign [center [$inst findITerm CLK]] x y
            set latch [new_cell DLLx1_ASAP7_75t_L "scan_lockup_$index" $x $y]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [new_net "scan_lockup_${index}_q"]
            [$latch findITerm Q] connect $previous
            puts $report "chain $index lockup [$latch getName] after [$previous_inst getName]"
        }
        move_pin [$inst findITerm SI] $previous
        set previous [output_net $inst]
        set previous_inst $inst
    }

    # scan output: the port's buffer, or the port itself, takes the last QN
    set port_net [$block findNet "scan_out\[$index\]"]
    set load [driver_of $port_net]
    if {$load ne "" && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
        set load [[$load getInst] findITerm A]
        set tie_net [$load getNet]
        move_pin $load $previous
    } else {
        set tie_net $port_net
        if {$load ne ""} {
            $load disconnect
        }
        lassign [port_center "scan_out\[$index\]"] x y
        set buffer [new_cell BUFx4_ASAP7_75t_L "scan_out_buffer_$index" $x $y]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
    }
    if {$tie_net ne "NULL" && $tie_net ne $port_net} {
        set tie [driver_of $tie_net]
        if {[llength [$tie_net getITerms]] == 1 && $tie ne ""} {
            odb::dbInst_destroy [$tie getInst]
        }
        if {[llength [$tie_net getITerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }

    set length [llength $order]
    puts $report "chain $index length $length first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    puts $lengths_file [format %08x $length]
}
close $lengths_file

foreach index [lsort -integer [dict keys $orders]] {
    foreach inst [dict get $orders $index] {
        puts $report "$index [$inst getName]"
    }
}
close $report

# SCAN ENABLE TREE
# Enable pins are split by halves of their bounding box into clusters
# of at most 40, and each cluster gets a buffer at its middle. The
# buffers are clustered again the same way until one buffer by the port
# drives the top level.
proc clusters {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [clusters [lrange $sorted $half end] $size]
}

set loads [lmap iterm [$scan_enable getITerms] {concat [center $iterm] $iterm}]
set level 0
while {[llength $loads] > 1} {
    set cell [expr {$level == 0 ? "BUFx6f_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L"}]
    set next {}
    set number 0
    foreach group [clusters $loads [expr {$level == 0 ? 40 : 8}]] {
        set x 0.0
        set y 0.0
        foreach item $group {
            set x [expr {$x + [lindex $item 0]}]
            set y [expr {$y + [lindex $item 1]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set name "scan_enable_${level}_$number"
        set buffer [new_cell $cell $name $x $y]
        set net [new_net ${name}_out]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            move_pin [lindex $item 2] $net
        }
        [$buffer findITerm A] connect $scan_enable
        lappend next [list $x $y [$buffer findITerm A]]
        incr number
    }
    puts "scan_en level $level: $number buffers of $cell"
    set loads $next
    incr level
}

# The port buffer sits by the pin.
set root [lindex $loads 0 2]
lassign [port_center scan_en] x y
set buffer [new_cell BUFx12_ASAP7_75t_L scan_enable_port $x $y]
set net [new_net scan_enable_port_out]
[$buffer findITerm Y] connect $net
move_pin $root $net
[$buffer findITerm A] connect $scan_enable

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose

# REPAIR
# The scan ports' wires run along the south edge to their chains, so
# slew and load are mended once more.
estimate_parasitics -placement
repair_design

# REPORTS
report_design_area > $build/stitch/area.rpt
report_worst_slack -max -digits 1 > $build/stitch/timing.rpt
report_tns -digits 1 >> $build/stitch/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/stitch/timing.rpt

write_db $build/stitch/dslash_tile.odb
write_def $build/stitch/dslash_tile.def
write_verilog $build/stitch/dslash_tile.v
