source flow/level.tcl
source scripts/corners.tcl
read_db build/$base_level/eco/dslash_tile.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/port_skew.tcl
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
set_routing_layers -signal M2-M7 -clock M5-M6
file mkdir $build/eco1_edit

set db [ord::get_db]
set block [ord::get_db_block]
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Fill comes out for the edit and goes back once the new cells are
# placed. Its cells are named by row and site, so fill in every gap that the
# ECO leaves alone comes back under its old name.
remove_fillers
global_route -start_incremental

# QUERIES
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is unconnected"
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
    if {![string match $pattern [master_of $inst]]} {
        error "eco1: $what is [$inst getName] ([master_of $inst]), not $pattern"
    }
}

# Hold cells and repair buffers may stand on any short path of a new
# layout, so every driver is found through them: gate_driver gives the
# first cell in front of a net that is no buffer, and source_net the net
# that this cell drives.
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

# The net after an input port's buffer, through any hold cells in front
# of that buffer.
proc port_net {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "eco1: port $port has [llength $loads] loads on [$net getName], not its buffer alone"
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

# NEW CELLS AND NETS
# Every new net is named eco1_*, each new logic cell eco1_cell_*, and the
# new flops take the register names that synthesis gives the patched RTL,
# so that both equivalence checks pair them with their registers.
set touched {}
set added {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# A clock leaf keeps its wires when a new flop joins it, and the router
# only adds the branch to the new pin, so that the leaf's other sinks keep
# their arrival times.
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    if {[$net getSigType] ne "CLOCK"} {
        lappend ::touched $net
    }
}

proc new_cell {master name pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [string map {eco1_ eco1_cell_} $name]]
    if {$inst eq "NULL"} {
        error "eco1: could not create $name ($master)"
    }
    foreach {pin net} $pins {
        join_pin $inst $pin $net
    }
    lappend ::added $inst
    return $inst
}

# A new cell starts at the mean place of the cells given, and the
# legalizer then moves it to the nearest free sites.
proc place_near {inst anchors} {
    set x 0
    set y 0
    foreach anchor $anchors {
        set box [$anchor getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $anchors]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# A new scan flop goes in front of a neighbour on the same clock leaf: it
# takes the neighbour's scan input, its scan enable and its clock net, and
# its QN becomes the neighbour's scan input.
proc new_flop {name neighbour d_net qn_net} {
    set flop [new_cell SDFHx1_ASAP7_75t_L $name [list \
        CLK [pin_net $neighbour CLK] D $d_net SE [pin_net $neighbour SE] SI [pin_net $neighbour SI] QN $qn_net]]
    join_pin $neighbour SI $qn_net
    place_near $flop [list $neighbour]
    lappend ::stitched [list [$flop getName] [$neighbour getName]]
    return $flop
}
set stitched {}

# EXISTING REGISTERS
set round_up [find_inst {u_normalize.round_up_q$_DFF_P_}]
set at_ceiling [find_inst {u_normalize.at_ceiling_q$_DFF_P_}]
set round_valid [find_inst {u_normalize.round_valid_q$_SDFF_PP0_}]
set hold_copy [find_inst {u_sched.hold_copy\[9\]$_SDFF_PP0_}]
set owed_copy [find_inst {u_sched.owed_copy\[9\]$_SDFF_PP0_}]
set framing [find_inst {u_cfg.framing_q$_SDFFE_PP0P_}]
set clear_framing [find_inst {u_cfg.clear_framing_q$_SDFF_PP0_}]
set clear_framing_seen [find_inst {u_cfg.clear_framing_seen_q$_DFF_P_}]
set rdata_bit [find_inst {u_cfg.rdata_q\[2\]$_DFF_P_}]
set overflow {}
for {set index 0} {$index < 24} {incr index} {
    lappend overflow [find_inst "u_normalize.overflow_q\\\[$index\\\]\$_DFF_P_"]
}

# ROUND-UP REFUSED AT THE CEILING
# round_up_q takes either AOI21(A1, A2, at_ceiling), where A1 & A2 is "no
# round-up hit", or OA21(A1, A2, not at_ceiling), where A1 | A2 is "a
# round-up hit". The refused flag is the same gate with the ceiling term
# inverted, from the register's QN.
set round_up_gate [gate_driver [pin_net $round_up D]]
set refused_d [new_net eco1_round_up_refused_d]
set refused_qn [new_net eco1_round_up_refused_qn]
switch -glob -- [master_of $round_up_gate] {
    AOI21* {
        set ceiling_inverter [gate_driver [pin_net $round_up_gate B]]
        expect_master $ceiling_inverter INV* "the driver of the round-up gate's B"
        if {[source_net [pin_net $ceiling_inverter A]] ne [pin_net $at_ceiling QN]} {
            error "eco1: the round-up gate's B is not at_ceiling_q inverted"
        }
        set gate [new_cell AOI21x1_ASAP7_75t_L eco1_round_up_refused [list \
            A1 [pin_net $round_up_gate A1] A2 [pin_net $round_up_gate A2] B [pin_net $at_ceiling QN] Y $refused_d]]
    }
    OA21* {
        if {[source_net [pin_net $round_up_gate B]] ne [pin_net $at_ceiling QN]} {
            error "eco1: the round-up gate's B is not at_ceiling_q/QN"
        }
        set ceiling [new_net eco1_at_ceiling]
        set inverter [new_cell INVx1_ASAP7_75t_L eco1_at_ceiling [list A [pin_net $at_ceiling QN] Y $ceiling]]
        place_near $inverter [list $at_ceiling]
        set gate [new_cell OA21x2_ASAP7_75t_L eco1_round_up_refused [list \
            A1 [pin_net $round_up_gate A1] A2 [pin_net $round_up_gate A2] B $ceiling Y $refused_d]]
    }
    default {
        error "eco1: the driver of round_up_q/D is [$round_up_gate getName] ([master_of $round_up_gate]), not AOI21* or OA21*"
    }
}
place_near $gate [list $round_up_gate]
set refused [new_flop {u_normalize.round_up_refused_q$_DFF_P_} $round_up $refused_d $refused_qn]

# SATURATION EVENT
# No clamp: every overflow mark and the refused flag low, which is the AND
# of their QNs. The event is round_valid & ~stall & ~no_clamp, where stall
# is the normalizer's copy of hold_q | owed.
set marks [concat $overflow [list $refused]]
set groups {}
for {set group 0} {$group < 5} {incr group} {
    set members [lrange $marks [expr {5 * $group}] [expr {5 * $group + 4}]]
    set net [new_net eco1_no_clamp_$group]
    set pins {}
    foreach pin {A B C D E} member $members {
        lappend pins $pin [pin_net $member QN]
    }
    set gate [new_cell AND5x1_ASAP7_75t_L eco1_no_clamp_$group [concat $pins [list Y $net]]]
    place_near $gate $members
    lappend groups $net $gate
}
set no_clamp [new_net eco1_no_clamp]
set pins {}
set anchors {}
foreach pin {A B C D E} {net gate} $groups {
    lappend pins $pin $net
    lappend anchors $gate
}
set gate [new_cell AND5x1_ASAP7_75t_L eco1_no_clamp [concat $pins [list Y $no_clamp]]]
place_near $gate $anchors

set stall [new_net eco1_stall]
set gate [new_cell NAND2x1_ASAP7_75t_L eco1_stall [list A [pin_net $hold_copy QN] B [pin_net $owed_copy QN] Y $stall]]
place_near $gate [list $hold_copy $owed_copy]
set saturated_set [new_net eco1_saturated_set]
set gate [new_cell NOR3x1_ASAP7_75t_L eco1_saturated_set [list A [pin_net $round_valid QN] B $stall C $no_clamp Y $saturated_set]]
place_near $gate [list $round_valid $hold_copy]

# CLEAR REQUEST, CFG_CLK
# clear_framing_q takes AND4(decode, decode, write, AND2(wdata[1], rest)).
# The SATURATED request is the same AND4 with wdata[2] in that AND2.
# Buffers are followed on both sides of the comparison, the ports' own
# included, so that a hold cell in front of either gate input is no bar.
set wdata_one [source_net [port_net cfg_wdata[1]]]
set request_gate [gate_driver [pin_net $clear_framing D]]
expect_master $request_gate AND4* "the gate of clear_framing_q/D"
set data_gate NULL
foreach pin {A B C D} {
    set driver [gate_driver [pin_net $request_gate $pin]]
    if {$driver ne "NULL" && [string match AND2* [master_of $driver]]
        && [lsearch -exact [list [source_net [pin_net $driver A]] [source_net [pin_net $driver B]]] $wdata_one] >= 0} {
        set data_gate $driver
        set data_pin $pin
    }
}
if {$data_gate eq "NULL"} {
    error "eco1: no AND2 with cfg_wdata\[1\] in front of clear_framing_q"
}
set rest_pin [expr {[source_net [pin_net $data_gate A]] eq $wdata_one ? "B" : "A"}]
set data_bit [new_net eco1_clear_saturated_data]
set gate [new_cell AND2x2_ASAP7_75t_L eco1_clear_saturated_data [list \
    A [port_net cfg_wdata[2]] B [pin_net $data_gate $rest_pin] Y $data_bit]]
place_near $gate [list $data_gate]
set request_d [new_net eco1_clear_saturated_d]
set pins {}
foreach pin {A B C D} {
    lappend pins $pin [expr {$pin eq $data_pin ? $data_bit : [pin_net $request_gate $pin]}]
}
set gate [new_cell AND4x1_ASAP7_75t_L eco1_clear_saturated_request [concat $pins [list Y $request_d]]]
place_near $gate [list $request_gate]
set request_qn [new_net eco1_clear_saturated_qn]
set request [new_flop {u_cfg.clear_saturated_q$_SDFF_PP0_} $clear_framing $request_d $request_qn]

# SATURATED, CLK
# clear = request & ~seen, keep = saturated & ~clear, and the register
# takes (set | keep) & rst_n.
set request_bit [new_net eco1_clear_saturated_request]
set gate [new_cell INVx1_ASAP7_75t_L eco1_clear_saturated_request_bit [list A $request_qn Y $request_bit]]
place_near $gate [list $clear_framing_seen]
set seen_qn [new_net eco1_clear_saturated_seen_qn]
set seen [new_flop {u_cfg.clear_saturated_seen_q$_DFF_P_} $clear_framing_seen $request_bit $seen_qn]

set clear [new_net eco1_clear_saturated]
set gate [new_cell AND2x2_ASAP7_75t_L eco1_clear_saturated [list A $request_bit B $seen_qn Y $clear]]
place_near $gate [list $framing $clear_framing_seen]
set saturated_qn [new_net eco1_saturated_qn]
set keep [new_net eco1_saturated_keep]
set gate [new_cell NOR2x1_ASAP7_75t_L eco1_saturated_keep [list A $saturated_qn B $clear Y $keep]]
place_near $gate [list $framing]
# The reset comes from FRAMING's own gate, NOR2(next, reset), rather
# than from the rst_n port's buffer: a load there slowed the whole reset
# tree by 7 ps.
set framing_gate [gate_driver [pin_net $framing D]]
expect_master $framing_gate NOR2* "the driver of framing_q/D"
set reset NULL
foreach pin {A B} {
    set driver [gate_driver [pin_net $framing_gate $pin]]
    set feedback 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [source_net [$iterm getNet]] eq [pin_net $framing QN]} {
            set feedback 1
        }
    }
    if {!$feedback} {
        set reset [pin_net $framing_gate $pin]
    }
}
if {$reset eq "NULL"} {
    error "eco1: no reset input on framing_q's gate"
}
set hold_or_set [new_net eco1_saturated_hold_or_set]
set gate [new_cell NOR2x1_ASAP7_75t_L eco1_saturated_hold_or_set [list A $saturated_set B $keep Y $hold_or_set]]
place_near $gate [list $framing]
set saturated_d [new_net eco1_saturated_d]
set gate [new_cell NOR2x1_ASAP7_75t_L eco1_saturated_next [list A $hold_or_set B $reset Y $saturated_d]]
place_near $gate [list $framing]
set saturated [new_flop {u_cfg.saturated_q$_SDFFE_PP0P_} $framing $saturated_d $saturated_qn]

# STATUS READ, BIT 2
# rdata_q[2] also takes SATURATED when cfg_araddr is 0x08.
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address [port_net cfg_araddr\[$bit\]]
}
set address_low [new_net eco1_status_address_low]
set gate [new_cell OR4x1_ASAP7_75t_L eco1_status_address_low [list \
    A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 4] Y $address_low]]
place_near $gate [list [net_driver [lindex $address 0]] [net_driver [lindex $address 4]]]
set address_high [new_net eco1_status_address_high]
set gate [new_cell OR3x1_ASAP7_75t_L eco1_status_address_high [list \
    A [lindex $address 5] B [lindex $address 6] C [lindex $address 7] Y $address_high]]
place_near $gate [list [net_driver [lindex $address 5]] [net_driver [lindex $address 7]]]
set address_three [new_net eco1_status_address_three]
set gate [new_cell INVx1_ASAP7_75t_L eco1_status_address_three [list A [lindex $address 3] Y $address_three]]
place_near $gate [list [net_driver [lindex $address 3]]]
set status_select [new_net eco1_status_select]
set gate [new_cell NOR3x1_ASAP7_75t_L eco1_status_select [list \
    A $address_low B $address_high C $address_three Y $status_select]]
place_near $gate [list $rdata_bit]
set saturated_bit [new_net eco1_saturated]
set gate [new_cell INVx1_ASAP7_75t_L eco1_saturated [list A $saturated_qn Y $saturated_bit]]
place_near $gate [list $framing $rdata_bit]
set read_d [new_net eco1_status_read_bit]
set old_d [pin_net $rdata_bit D]
set gate [new_cell AO21x1_ASAP7_75t_L eco1_status_read_bit [list A1 $status_select A2 $saturated_bit B $old_d Y $read_d]]
join_pin $rdata_bit D $read_d
place_near $gate [list $rdata_bit]

puts "eco1: [llength $added] cells added, [llength [lsort -unique $touched]] nets touched"

# PLACEMENT
# Only the new cells move: every start cell is locked while they are
# legalized into the free sites nearest their start.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Nets whose pins changed lose their wires and are routed again.
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/eco1_edit/drc.rpt -verbose 1

filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# SCAN CHAINS
# Each new flop stands in front of its neighbour in the neighbour's chain.
set chains_in [open build/$base_level/cts/chains.txt]
set lines [split [string trimright [read $chains_in] \n] \n]
close $chains_in
set heads {}
set members {}
foreach line $lines {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "chain"} {
        lappend heads $fields
    } else {
        lappend members {*}$fields
    }
}
foreach pair $stitched {
    lassign $pair flop neighbour
    set position [lsearch -exact $members $neighbour]
    if {$position < 1} {
        error "eco1: $neighbour is on no scan chain"
    }
    set chain [lindex $members [expr {$position - 1}]]
    set members [linsert $members [expr {$position - 1}] $chain $flop]
}
# The cfg_clk flops end chain 2, behind its lockup latch.
foreach head $heads {
    if {[lindex $head 2] eq "lockup"} {
        set behind [lsearch -exact $members [lindex $head 5]]
        set request_position [lsearch -exact $members [$request getName]]
        if {[lindex $head 1] ne [lindex $members [expr {$request_position - 1}]] || $request_position < $behind} {
            error "eco1: [$request getName] is not behind the lockup latch of chain [lindex $head 1]"
        }
    }
}

set lengths [dict create]
set firsts [dict create]
set lasts [dict create]
foreach {chain flop} $members {
    dict incr lengths $chain
    if {![dict exists $firsts $chain]} {
        dict set firsts $chain $flop
    }
    dict set lasts $chain $flop
}
set chains_out [open $build/eco1_edit/chains.txt w]
set lengths_out [open $build/eco1_edit/chain_lengths.hex w]
foreach head $heads {
    set chain [lindex $head 1]
    if {[lindex $head 2] eq "length"} {
        puts $chains_out "chain $chain length [dict get $lengths $chain] first [dict get $firsts $chain] last [dict get $lasts $chain]"
        puts $lengths_out [format %08x [dict get $lengths $chain]]
    } else {
        puts $chains_out [join $head " "]
    }
}
foreach {chain flop} $members {
    puts $chains_out "$chain $flop"
}
close $chains_out
close $lengths_out

write_db $build/eco1_edit/dslash_tile.odb
write_def $build/eco1_edit/dslash_tile.def
