source flow/level.tcl
source scripts/corners.tcl
read_db build/$base_level/eco1/dslash_tile.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
foreach corner $::corners {
    read_spef -corner $corner build/$base_level/final/dslash_tile.spef
}
file mkdir $build/eco2

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# QUERIES
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc expect_master {inst pattern what} {
    if {$inst eq "NULL" || ![string match $pattern [master_of $inst]]} {
        error "eco2: $what is [expr {$inst eq "NULL" ? "undriven" : "[$inst getName] ([master_of $inst])"}], not $pattern"
    }
}

# Hold cells and repair buffers may stand on any path, so drivers and
# sources are found through them.
proc gate_driver {net} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [regexp {^(HB|BUF)} [master_of $driver]]} {
        set driver [net_driver [pin_net $driver A]]
    }
    return $driver
}

proc source_net {net} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [regexp {^(HB|BUF)} [master_of $driver]]} {
        set net [pin_net $driver A]
        set driver [net_driver $net]
    }
    return $net
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [source_net [$iterm getNet]]
        }
    }
    return $nets
}

# The net after an input port's buffer and any hold cells in front of it
proc port_net {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            error "eco2: port $port has [llength $loads] loads on [$net getName], not its buffer alone"
        }
        set buffer [[lindex $loads 0] getInst]
        if {![string match HB* [master_of $buffer]]} {
            break
        }
        set net [pin_net $buffer Y]
    }
    expect_master $buffer BUF* "the buffer of $port"
    pin_net $buffer Y
}

# Inversions from a reset port to a net, through inverters, buffers and
# hold cells: 0 or 1, or -1 where the net does not come from the port.
proc reset_parity {net port} {
    set port_net [[$::block findBTerm $port] getNet]
    set parity 0
    while {$net ne $port_net} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^(HB|BUF|INV)} [master_of $driver]]} {
            return -1
        }
        if {[string match INV* [master_of $driver]]} {
            set parity [expr {1 - $parity}]
        }
        set net [pin_net $driver A]
    }
    return $parity
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc mean_place {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# SPARE GROUPS
# Every group of the base stays in place. A taken cell loses dont_touch,
# as does its group's tie net, and its inputs leave the tie net; the other
# cells of the group keep theirs.
set spare_cells [dict create]
set spare_centres [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([a-z]+)[0-9]*$} [$inst getName] -> group kind]} {
        dict lappend spare_cells $group [list $kind $inst]
    }
}
dict for {group members} $spare_cells {
    dict set spare_centres $group [mean_place [lmap member $members {lindex $member 1}]]
}
# Signal nets whose pins change, and the new ones, are routed anew. A
# clock leaf keeps its wiring and gains a branch to its new sink. A signal
# net that only gains pins is routed anew too, since its held wiring can
# shut the router out of the pin from which a branch would start.
set rerouted {}
set extended {}
set taken {}
set untouchable 0
dict for {group members} $spare_cells {
    foreach member $members {
        lassign $member kind inst
        if {$kind ne "flop" && ![$inst isDoNotTouch]} {
            incr untouchable
        }
    }
}
if {$untouchable} {
    error "eco2: $untouchable spare gates of the base without dont_touch"
}

proc take {kind place role} {
    set best ""
    dict for {group members} $::spare_cells {
        foreach member $members {
            lassign $member member_kind inst
            if {$member_kind ne $kind || [lsearch -exact $::taken $inst] >= 0} {
                continue
            }
            set reach [distance [dict get $::spare_centres $group] $place]
            if {$best eq "" || $reach < [lindex $best 0]} {
                set best [list $reach $inst $group]
            }
        }
    }
    if {$best eq ""} {
        error "eco2: no free spare $kind for $role"
    }
    lassign $best reach inst group
    set tie_net [[[$::block findInst spare_${group}_tie] findITerm L] getNet]
    $inst setDoNotTouch 0
    $tie_net setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $tie_net} {
            $iterm disconnect
        }
    }
    lappend ::rerouted $tie_net
    lappend ::taken $inst
    lappend ::roles [list [$inst getName] [master_of $inst] $role]
    return $inst
}
set roles {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::rerouted $net
    return $net
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::rerouted [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    if {[$net getSigType] eq "CLOCK"} {
        lappend ::extended $net
    } else {
        lappend ::rerouted $net
    }
}

# A spare gate near the given place, with its pins on the nets given
proc spare_gate {kind place role pins} {
    set inst [take $kind $place $role]
    foreach {pin net} $pins {
        join_pin $inst $pin $net
    }
    return $inst
}

# EXISTING LOGIC
# SLICES group's clock-gate enable: AO32 of the two address decodes and
# byte 0's write, or the inverted cfg_rst_n on both B inputs.
set slices_gate [find_inst u_cfg.u_slices_gate.u_cell]
set enable_gate [gate_driver [pin_net $slices_gate ENA]]
expect_master $enable_gate AO32* "the driver of the SLICES gate's enable"
set strobe_zero [source_net [port_net cfg_wstrb\[0\]]]
set decodes {}
set write_fire ""
foreach pin {A1 A2 A3} {
    set net [pin_net $enable_gate $pin]
    set driver [gate_driver $net]
    if {[string match AND2* [master_of $driver]] && [lsearch -exact [input_nets $driver] $strobe_zero] >= 0} {
        foreach candidate [input_nets $driver] {
            if {$candidate ne $strobe_zero} {
                set write_fire $candidate
            }
        }
    } else {
        lappend decodes $net
    }
}
if {$write_fire eq "" || [llength $decodes] != 2} {
    error "eco2: the SLICES gate's enable is not two decodes and byte 0's write"
}
set cfg_reset_low [pin_net $enable_gate B1]
if {[pin_net $enable_gate B2] ne $cfg_reset_low || [reset_parity $cfg_reset_low cfg_rst_n] != 1} {
    error "eco2: the SLICES gate's B inputs are not cfg_rst_n inverted"
}

# Read data bit 8 takes its value from one gate in front of its hold cells.
set rdata_bit [find_inst {u_cfg.rdata_q\[8\]$_DFF_P_}]
set read_old [source_net [pin_net $rdata_bit D]]
set read_gate [net_driver $read_old]
set read_loads [lmap iterm [$read_old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $read_loads] != 1} {
    error "eco2: read data bit 8's gate [$read_gate getName] has [llength $read_loads] loads"
}
set read_load [lindex $read_loads 0]

# The read address's partial decodes: OR3 of bits 5 to 7, OR3 of bits 0, 1
# and 3, and bit 2 inverted.
set address {}
set address_ports {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address [port_net cfg_araddr\[$bit\]]
    lappend address_ports [source_net [lindex $address end]]
}
proc find_gate {pattern inputs} {
    foreach iterm [[port_net [[lindex [[lindex $inputs 0] getBTerms] 0] getName]] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match $pattern [master_of $inst]]
            && [lsort [input_nets $inst]] eq [lsort $inputs]} {
            return [pin_net $inst Y]
        }
    }
    error "eco2: no $pattern on [lmap net $inputs {$net getName}]"
}
set address_high [find_gate OR3* [lrange $address_ports 5 7]]
set address_low [find_gate OR3* [lmap bit {0 1 3} {lindex $address_ports $bit}]]
set address_two_low [find_gate INV* [list [lindex $address_ports 2]]]

# Sequencer: first beat, AND3 of tvalid, tready's term and ~active_q
set active [find_inst {u_sched.active_q$_SDFF_PP0_}]
set active_gate [find_inst u_sched.u_active_gate.u_cell]
set tvalid [source_net [port_net s_axis_tvalid]]
set first_beat ""
foreach iterm [[pin_net $active QN] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match AND3* [master_of $inst]] && [lsearch -exact [input_nets $inst] $tvalid] >= 0} {
        set first_beat [pin_net $inst Y]
    }
}
if {$first_beat eq ""} {
    error "eco2: no first-beat gate on active_q"
}
# The copy's reset comes from the rst_n tree's inverted net nearest the
# sequencer whose wiring stays on M5 or below, since the net is routed
# anew and its old wiring would otherwise change a mask above M5.
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc top_wire_level {net} {
    set top 0
    if {[$net getWire] eq "NULL"} {
        return 0
    }
    $::shape_itr begin [$net getWire]
    while {[$::shape_itr next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} {
                set via [$::shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$::shape getTechLayer]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

proc reset_nets {port} {
    set found {}
    set queue [list [list [[$::block findBTerm $port] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        lappend found $net $parity
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(HB|BUF|INV)} [master_of $inst]]} {
                lappend queue [list [pin_net $inst Y] [expr {[string match INV* [master_of $inst]] ? 1 - $parity : $parity}]]
            }
        }
    }
    return $found
}
set stream_place [mean_place [list [net_driver $first_beat] $active_gate]]
set reset_low ""
foreach {net parity} [reset_nets rst_n] {
    if {$parity != 1 || [top_wire_level $net] > 5} {
        continue
    }
    set reach [distance [centre [net_driver $net]] $stream_place]
    if {$reset_low eq "" || $reach < $reset_reach} {
        set reset_low $net
        set reset_reach $reach
    }
}
if {$reset_low eq ""} {
    error "eco2: no inverted rst_n net below M6"
}

# Boundary flags: each register's QN drives an inverter whose output
# carries the flag to the link unit's boundary term.
set flags {}
foreach name {first_slice last_slice} {
    set register [find_inst "u_sched.${name}_q\$_SDFFE_PP0P_"]
    set inverter NULL
    foreach iterm [[pin_net $register QN] getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [master_of [$iterm getInst]]]} {
            set inverter [$iterm getInst]
        }
    }
    expect_master $inverter INV* "the inverter of ${name}_q"
    lappend flags $name $register $inverter
}

puts "eco2: found write [$write_fire getName], decodes [join [lmap net $decodes {$net getName}] {, }],\
    cfg_clk reset [$cfg_reset_low getName], read bit 8 [$read_old getName], first beat [$first_beat getName],\
    rst_n inverted [$reset_low getName] ([format %.1f $reset_reach] um), flags\
    [join [lmap {name register inverter} $flags {[pin_net $inverter Y] getName}] {, }]"

# PLACES
# Each part of the cone takes the groups nearest what it connects to.
set cfg_place [mean_place [list $enable_gate [net_driver $write_fire]]]
set read_place [centre $rdata_bit]
set copy_place [mean_place [list [net_driver $first_beat] $active_gate]]
set flag_place [mean_place [lmap {name register inverter} $flags {set register}]]

# PORT BUFFERS
# The two ports that ECO 2 reads had no load. Each takes a spare buffer
# nearest its pin, as every other input has a buffer beside its pin.
proc port_buffer {port} {
    set box [[$::block findBTerm $port] getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    set net [new_net "eco2_[string map {cfg_ {} \[ _ \] {}} $port]"]
    spare_gate buf $place "buffer of $port" [list A [[$::block findBTerm $port] getNet] Y $net]
    return $net
}
set strobe_one [port_buffer cfg_wstrb\[1\]]
set data_eight [port_buffer cfg_wdata\[8\]]

# SLICES.PERIODIC, CFG_CLK
# write = decodes & byte 1's write, and the register takes
# (write ? wdata[8] : periodic) & cfg_rst_n.
set periodic [take flop $cfg_place "SLICES.PERIODIC register (cfg_clk)"]
set periodic_qn [new_net eco2_periodic_qn]
join_pin $periodic QN $periodic_qn
set decode_low [new_net eco2_write_decode_n]
spare_gate nand $cfg_place "write decode" [list A [lindex $decodes 0] B [lindex $decodes 1] Y $decode_low]
set strobe_low [new_net eco2_write_strobe_n]
spare_gate nand $cfg_place "byte 1 write" [list A $write_fire B $strobe_one Y $strobe_low]
set periodic_write [new_net eco2_periodic_write]
spare_gate nor $cfg_place "write enable" [list A $decode_low B $strobe_low Y $periodic_write]
set periodic_keep [new_net eco2_periodic_keep]
spare_gate nor $cfg_place "hold term" [list A $periodic_write B $periodic_qn Y $periodic_keep]
set periodic_next_low [new_net eco2_periodic_next_n]
spare_gate aoi $cfg_place "write mux" [list A1 $periodic_write A2 $data_eight \
    B $periodic_keep Y $periodic_next_low]
set periodic_d [new_net eco2_periodic_d]
spare_gate nor $cfg_place "reset term" [list A $periodic_next_low B $cfg_reset_low Y $periodic_d]

# SLICES READ, BIT 8
# The old value goes on through the hold cells of rdata_q[8], ORed with
# PERIODIC under the SLICES address.
set read_select_high [new_net eco2_read_select_high]
spare_gate nor $read_place "read decode, bits 0, 1, 3, 5 to 7" [list A $address_high B $address_low Y $read_select_high]
set read_select_low [new_net eco2_read_select_low]
spare_gate nor $read_place "read decode, bits 2 and 4" [list A $address_two_low B [lindex $address 4] Y $read_select_low]
set read_select_n [new_net eco2_read_select_n]
spare_gate nand $read_place "read select" [list A $read_select_high B $read_select_low Y $read_select_n]
set read_old_n [new_net eco2_read_old_n]
spare_gate inv $read_place "old read value inverted" [list A $read_old Y $read_old_n]
set read_new [new_net eco2_read_bit]
spare_gate oai $read_place "read OR" [list A1 $read_select_n A2 $periodic_qn B $read_old_n Y $read_new]
join_pin [$read_load getInst] [[$read_load getMTerm] getName] $read_new

# STREAM COPY, CLK
# copy = (first_beat ? PERIODIC : copy) & rst_n. The flops' QN is weak, so
# each flop's long wire is driven by an inverter beside it: PERIODIC's
# towards the copy, and the copy's towards the flags.
set copy [take flop $copy_place "stream copy of PERIODIC (clk)"]
set copy_qn [new_net eco2_copy_qn]
join_pin $copy QN $copy_qn
set periodic_crossing [new_net eco2_periodic]
spare_gate inv $cfg_place "PERIODIC into the clk domain" [list A $periodic_qn Y $periodic_crossing]
set copy_keep [new_net eco2_copy_keep]
spare_gate nor $copy_place "copy hold term" [list A $first_beat B $copy_qn Y $copy_keep]
set copy_next_low [new_net eco2_copy_next_n]
spare_gate aoi $copy_place "copy load mux" [list A1 $first_beat A2 $periodic_crossing B $copy_keep Y $copy_next_low]
set copy_d [new_net eco2_copy_d]
spare_gate nor $copy_place "copy reset term" [list A $copy_next_low B $reset_low Y $copy_d]

# BOUNDARY FLAGS
# Each flag's inverter also feeds its register's own hold mux, which must
# keep the plain flag. Every other load, the link unit's boundary term
# beside the register, moves to a NOR2 of the register's QN and the copy.
# Where the flags lie far from the copy, spare buffers repeat the copy
# about every 70 um along the straight line between them.
set flag_reach [distance $copy_place $flag_place]
set repeaters [expr {max(0, int(ceil($flag_reach / 70.0)) - 1)}]
set copy_bit [new_net [expr {$repeaters ? "eco2_copy_0" : "eco2_copy"}]]
spare_gate inv $copy_place "stream copy for the flags" [list A $copy_qn Y $copy_bit]
for {set stage 1} {$stage <= $repeaters} {incr stage} {
    set fraction [expr {double($stage) / ($repeaters + 1)}]
    set place [lmap from $copy_place to $flag_place {expr {$from + $fraction * ($to - $from)}}]
    set repeated [new_net [expr {$stage < $repeaters ? "eco2_copy_$stage" : "eco2_copy"}]]
    spare_gate buf $place "copy repeater $stage" [list A $copy_bit Y $repeated]
    set copy_bit $repeated
}
foreach {name register inverter} $flags {
    set flag [pin_net $inverter Y]
    set own_gate [gate_driver [pin_net $register D]]
    set boundary_pins {}
    set own_pins 0
    foreach iterm [$flag getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[$iterm getInst] eq $own_gate} {
            incr own_pins
        } else {
            lappend boundary_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    if {$own_pins != 1 || [llength $boundary_pins] == 0} {
        error "eco2: ${name}'s flag net [$flag getName] has $own_pins pins on its hold mux and [llength $boundary_pins] others"
    }
    set gated [new_net eco2_$name]
    spare_gate nor $flag_place "$name gated" [list A [pin_net $register QN] B $copy_bit Y $gated]
    foreach pin $boundary_pins {
        join_pin {*}$pin $gated
    }
}

# CLOCK LEAVES AND SCAN
# A new flop takes the clock net, scan enable and scan input of a
# neighbour on a chain stretch of its own clock, and its QN becomes the
# neighbour's scan input. A neighbour's leaf is taken only if, with the new
# pin's load added (pin and a branch of wire at 0.2 fF/um), every crossing
# and port path into the leaf's registers keeps its bound at FF. Its scan
# input and scan enable nets are routed anew, so a neighbour whose nets
# have wiring above M5 is passed over.
set chains_in [open build/$base_level/eco1_edit/chains.txt]
set chain_lines [split [string trimright [read $chains_in] \n] \n]
close $chains_in
set chain_heads {}
set chain_members {}
foreach line $chain_lines {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "chain"} {
        lappend chain_heads $fields
    } else {
        lappend chain_members {*}$fields
    }
}

# The clock port behind a clock net, and whether a gate stands between
proc clock_source {net} {
    set gated 0
    while {[llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        if {[string match ICG* [master_of $driver]]} {
            set gated 1
            set net [pin_net $driver CLK]
        } elseif {[regexp {^(BUF|HB)} [master_of $driver]]} {
            set net [pin_net $driver A]
        } else {
            return {}
        }
    }
    list [[lindex [$net getBTerms] 0] getName] $gated
}

proc leaf_ends {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [master_of $inst]]} {
            lappend ends {*}[leaf_ends [pin_net $inst GCLK]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend ends $inst
        }
    }
    return $ends
}

proc hold_into {ends from} {
    set pins {}
    foreach inst $ends {
        foreach pin {D SI} {
            if {[$inst findITerm $pin] ne "NULL"} {
                lappend pins [get_pins -quiet "[$inst getName]/$pin"]
            }
        }
    }
    if {$from eq "ports"} {
        set from_arg [list -from [all_inputs]]
    } else {
        set from_arg [list -from [get_clocks $from]]
    }
    with_output_to_variable text [list report_checks -path_delay min -scenes ff {*}$from_arg -to $pins \
        -format end -group_path_count 1 -digits 2]
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            return $slack
        }
    }
    if {[string match "*No paths found*" $text]} {
        return none
    }
    error "eco2: no slack in the hold report into [llength $pins] pins from $from"
}

proc wire_cap {net} {
    with_output_to_variable text [list report_net -corner ff -digits 3 $net]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
        error "eco2: no wire capacitance for $net"
    }
    return $cap
}

proc shifted {real before after} {
    if {$real eq "none"} {
        return none
    }
    format %.2f [expr {$real + $after - $before}]
}

# A load set on a net replaces its extracted wiring with a lumped
# capacitance, and nothing brings the extraction back. So the new load is
# judged as the change between the lumped wire and the lumped wire plus the
# load, added to the extracted slack. A refused leaf is left at its lumped
# wire, the taken one at its wire plus the new load, which stands in for
# the new branch in the estimates that follow.
# bound: the hold slack at FF that crossings from the other clock must keep
proc choose_leaf {flop candidates other bound} {
    set flop_place [centre $flop]
    set sorted [lsort -real -index 0 [lmap candidate $candidates {list [distance [centre $candidate] $flop_place] $candidate}]]
    set tried {}
    foreach entry $sorted {
        lassign $entry reach neighbour
        if {[top_wire_level [pin_net $neighbour SI]] > 5 || [top_wire_level [pin_net $neighbour SE]] > 5} {
            continue
        }
        set leaf [pin_net $neighbour CLK]
        if {[lsearch -exact $tried $leaf] >= 0} {
            continue
        }
        lappend tried $leaf
        set ends [leaf_ends $leaf]
        set load [expr {0.6 + 0.2 * $reach}]
        set sta_net [get_nets [$leaf getName]]
        set wire [wire_cap $sta_net]
        set real_cross [hold_into $ends $other]
        set real_ports [hold_into $ends ports]
        set_load $wire $sta_net
        set lumped_cross [hold_into $ends $other]
        set lumped_ports [hold_into $ends ports]
        set_load [expr {$wire + $load}] $sta_net
        set after_cross [shifted $real_cross $lumped_cross [hold_into $ends $other]]
        set after_ports [shifted $real_ports $lumped_ports [hold_into $ends ports]]
        set ok [expr {($after_cross eq "none" || $after_cross >= $bound + 1.0) && ($after_ports eq "none" || $after_ports >= 5.0)}]
        puts [format "eco2: leaf %s for %s, %d ends, %.1f um, %.1f fF on %.1f fF of wire: crossing hold %s -> %s ps (bound %s), port hold %s -> %s ps, %s" \
            [$leaf getName] [$flop getName] [llength $ends] $reach $load $wire $real_cross $after_cross $bound \
            $real_ports $after_ports [expr {$ok ? "taken" : "refused"}]]
        if {$ok} {
            return $neighbour
        }
        set_load $wire $sta_net
        if {[llength $tried] >= 6} {
            break
        }
    }
    error "eco2: no leaf for [$flop getName] keeps its bound"
}
lassign $clock_budget budget_later budget_earlier

# The cfg_clk flop goes in the cfg_clk tail behind the lockup latch.
set tail {}
foreach head $chain_heads {
    if {[lindex $head 2] eq "lockup"} {
        set tail_chain [lindex $head 1]
        set after [lsearch -exact $chain_members [lindex $head 5]]
        foreach {chain member} [lrange $chain_members [expr {$after + 1}] end] {
            if {$chain eq $tail_chain} {
                lappend tail [find_inst $member]
            }
        }
    }
}
set tail [lmap inst $tail {expr {[clock_source [pin_net $inst CLK]] eq {cfg_clk 0} ? $inst : [continue]}}]
set cfg_neighbour [choose_leaf $periodic $tail clk $budget_later]

set nearby {}
foreach inst [$block getInsts] {
    if {[string match SDF* [master_of $inst]] && ![string match spare_* [$inst getName]]
        && [distance [centre $inst] [centre $copy]] < 20.0} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [clock_source $clock] eq {clk 0} && [lsearch -exact $chain_members [$inst getName]] >= 0} {
            lappend nearby $inst
        }
    }
}
set copy_neighbour [choose_leaf $copy $nearby cfg_clk $budget_earlier]

set stitched {}
foreach {flop neighbour qn} [list $periodic $cfg_neighbour $periodic_qn $copy $copy_neighbour $copy_qn] {
    join_pin $flop CLK [pin_net $neighbour CLK]
    join_pin $flop SE [pin_net $neighbour SE]
    join_pin $flop SI [pin_net $neighbour SI]
    join_pin $neighbour SI $qn
    lappend stitched [list [$flop getName] [$neighbour getName]]
}

# HOLD
# No cell can be added, so each new register's D takes a chain of spare
# buffers, or inverter pairs where no buffer is near, until every path
# into it holds at FF: 10 ps over the sign-off margin from the ports and
# inside its own clock, and the published bound plus 3 ps from the other
# clock.
proc worst_hold {pin from} {
    if {$from eq "ports"} {
        set from_arg [list -from [all_inputs]]
    } elseif {$from eq "all"} {
        set from_arg {}
    } else {
        set from_arg [list -from [get_clocks $from]]
    }
    with_output_to_variable text [list report_checks -path_delay min -scenes ff {*}$from_arg -to [get_pins $pin] \
        -format end -group_path_count 1 -digits 2]
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            return $slack
        }
    }
    if {[string match "*No paths found*" $text]} {
        return 1e9
    }
    error "eco2: no slack in the hold report into $pin from $from"
}

proc hold_short {flop targets} {
    set pin "[$flop getName]/D"
    set short 0.0
    foreach {from target} $targets {
        set slack [worst_hold $pin $from]
        set short [expr {max($short, $target - $slack)}]
    }
    return $short
}

proc delay_stage {flop d_net} {
    set place [centre $flop]
    set stage [new_net "[$d_net getName]_[llength $::delay_cells]"]
    set buffer ""
    dict for {group members} $::spare_cells {
        foreach member $members {
            lassign $member kind inst
            if {$kind eq "buf" && [lsearch -exact $::taken $inst] < 0 && [distance [dict get $::spare_centres $group] $place] < 15.0} {
                set buffer $inst
            }
        }
    }
    if {$buffer ne ""} {
        spare_gate buf $place "hold delay of [$flop getName]" [list A $d_net Y $stage]
        lappend ::delay_cells buf
    } else {
        set middle [new_net "[$d_net getName]_[llength $::delay_cells]_n"]
        spare_gate inv $place "hold delay of [$flop getName]" [list A $d_net Y $middle]
        spare_gate inv $place "hold delay of [$flop getName]" [list A $middle Y $stage]
        lappend ::delay_cells inv inv
    }
    return $stage
}
set delay_cells {}

set hold_table {}
foreach {flop d_net targets} [list \
        $periodic $periodic_d [list ports 10.0 cfg_clk 10.0 clk [expr {$budget_later + 3.0}]] \
        $copy $copy_d [list ports 10.0 clk 10.0 cfg_clk [expr {$budget_earlier + 3.0}]]] {
    join_pin $flop D $d_net
    set need [hold_short $flop $targets]
    set stages 0
    set net $d_net
    while {[hold_short $flop $targets] > 0} {
        if {$stages == 6} {
            error "eco2: hold into [$flop getName] still [hold_short $flop $targets] ps short after six delay stages"
        }
        set net [delay_stage $flop $net]
        join_pin $flop D $net
        incr stages
    }
    set slacks {}
    foreach {from target} $targets {
        set slack [worst_hold "[$flop getName]/D" $from]
        lappend slacks [expr {$slack == 1e9 ? "$from none" : [format "%s %.1f" $from $slack]}]
    }
    lappend hold_table [format "eco2: hold into %s: %.1f ps short before delay, %d stages, slack %s" \
        [$flop getName] $need $stages [join $slacks ", "]]
}
foreach line $hold_table {
    puts $line
}

# NEW PATHS
set report [open $build/eco2/new_paths.rpt w]
foreach side {max min} {
    foreach scene $::corners {
        foreach flop [list $periodic $copy $rdata_bit] {
            with_output_to_variable text [list report_checks -path_delay $side -scenes $scene \
                -to [get_pins "[$flop getName]/D"] -digits 1 -fields {slew cap}]
            puts $report $text
        }
        foreach {name register inverter} $flags {
            with_output_to_variable text [list report_checks -path_delay $side -scenes $scene \
                -through [get_pins "[$register getName]/QN"] -digits 1]
            puts $report $text
        }
    }
}
close $report
proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 1]
    lindex [string trim $text] end
}
puts "eco2: worst setup [worst_slack max] ps, worst hold [worst_slack min] ps on estimates"

# SLEW
# A spare gate or flop on a long new wire can break the slew limit, which
# only sign-off would see after routing, so the stage stops here. The nets
# routed anew have no extraction yet: each takes 0.2 fF a micron of its
# pins' half perimeter as a lumped load.
proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
set longest {0 ""}
foreach net [lsort -unique $rerouted] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set length [half_perimeter $net]
    set_load [expr {0.2 * $length}] [get_nets [$net getName]]
    if {$length > [lindex $longest 0]} {
        set longest [list $length [$net getName]]
    }
}
puts [format "eco2: longest net routed anew %s, %.1f um of half perimeter" [lindex $longest 1] [lindex $longest 0]]
with_output_to_variable text {report_check_types -max_slew -violators}
if {[string match *VIOLATED* $text]} {
    puts $text
    error "eco2: slew over its limit on estimates"
}

# MASKS ABOVE M5
# Every existing net that is routed anew loses its old wiring, so none may
# have wiring above M5.
set high_nets {}
foreach net [lsort -unique $rerouted] {
    if {[top_wire_level $net] > 5} {
        lappend high_nets [$net getName]
    }
}
if {[llength $high_nets]} {
    error "eco2: nets routed anew with wiring above M5: [join $high_nets {, }]"
}

# LISTS
set rerouted [lsort -unique [lmap net $rerouted {$net getName}]]
set extended [lmap name [lsort -unique [lmap net $extended {$net getName}]] {
    expr {[lsearch -exact $rerouted $name] >= 0 ? [continue] : $name}
}]
# The proofs pair each new flop with the register that synthesis gives
# the patched RTL.
set names_out [open $build/eco2/register_names.txt w]
puts $names_out "[$periodic getName] u_cfg.periodic_q\$_SDFFE_PP0P_"
puts $names_out "[$copy getName] u_sched.periodic_q\$_SDFFE_PP0P_"
close $names_out
# Each taken cell with its group and the farthest pin that it drives
set roles_out [open $build/eco2/taken_spares.txt w]
foreach role $roles {
    set inst [find_inst [lindex $role 0]]
    set reach 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set reach [expr {max($reach, [distance [centre $inst] [centre [$load getInst]]])}]
            }
        }
    }
    puts $roles_out [join [list {*}$role [format "%.1f" $reach]] "\t"]
}
close $roles_out
set nets_out [open $build/eco2/route_nets.txt w]
foreach net [concat $rerouted $extended] {
    puts $nets_out $net
}
close $nets_out
set groups [lsort -unique [lmap inst $taken {lindex [split [$inst getName] _] 1}]]
puts "eco2: [llength $taken] spare cells taken in [llength $groups] groups ([join $groups {, }]),\
    [llength $rerouted] nets routed anew, [llength $extended] extended: [join $extended {, }]"

# SCAN CHAINS
foreach pair $stitched {
    lassign $pair flop neighbour
    set position [lsearch -exact $chain_members $neighbour]
    if {$position < 1} {
        error "eco2: $neighbour is on no scan chain"
    }
    set chain [lindex $chain_members [expr {$position - 1}]]
    set chain_members [linsert $chain_members [expr {$position - 1}] $chain $flop]
}
set lengths [dict create]
set firsts [dict create]
set lasts [dict create]
foreach {chain flop} $chain_members {
    dict incr lengths $chain
    if {![dict exists $firsts $chain]} {
        dict set firsts $chain $flop
    }
    dict set lasts $chain $flop
}
set chains_out [open $build/eco2/chains.txt w]
set lengths_out [open $build/eco2/chain_lengths.hex w]
foreach head $chain_heads {
    set chain [lindex $head 1]
    if {[lindex $head 2] eq "length"} {
        puts $chains_out "chain $chain length [dict get $lengths $chain] first [dict get $firsts $chain] last [dict get $lasts $chain]"
        puts $lengths_out [format %08x [dict get $lengths $chain]]
    } else {
        puts $chains_out [join $head " "]
    }
}
foreach {chain flop} $chain_members {
    puts $chains_out "$chain $flop"
}
close $chains_out
close $lengths_out

# EDITED DATABASE
# The nets routed anew lose their wires; the extended ones, the clock
# leaves among them, keep theirs.
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_db $build/eco2/edit.odb
write_def $build/eco2/edit.def
