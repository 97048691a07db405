# DB_FILE gives a database instead of the DEF, for the rules that only a
# database holds (dont_touch).
if {[info exists ::env(DB_FILE)]} {
    read_db $::env(DB_FILE)
} else {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram7_256x256.lef
    read_lef $platform/lef/fakeram_256x128.lef
    read_def $::env(DEF_FILE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / $::dbu}
    }
}

# TARGETS
# The outline fixed at the level's RTL freeze, which the chip reserves for
# each tile, and the spine come from the level's settings.
source flow/level.tcl
set frozen_width $core_width
set frozen_height $core_height
set spine_width $spine
set utilization_target 0.54
set utilization_margin 0.04
set halo 2.0
set least_row 14.0
set slvt_share_limit 0.28
set top_signal_layer 7

# CELLS AND MACROS
set core [microns [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set macros {}
set cells {}
set area 0.0
set logic_cells 0
set slvt_cells 0
# Fill and decaps of a finished layout (the ECO level's) are not cells of
# the floorplan.
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
    set box [microns [$inst getBBox]]
    set area [expr {$area + ([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    lappend cells $inst
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}

# OUTLINE
# The die and the core must both be the frozen outline, from the origin.
lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
set frozen 1
foreach {value expected} [list $die_left 0 $die_bottom 0 $die_right $frozen_width $die_top $frozen_height \
        $core_left 0 $core_bottom 0 $core_right $frozen_width $core_top $frozen_height] {
    if {abs($value - $expected) > 0.0005} {
        set frozen 0
    }
}
judge $frozen [format "die %.3f x %.3f um, core %.3f x %.3f um, frozen outline %.3f x %.3f um" \
    [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $frozen_width $frozen_height]

# UTILIZATION
set utilization [expr {$area / $core_area}]
judge [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
    [format "utilization %.1f%% of cells and macros, target %.0f%% +- %.0f" \
        [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_margin}]]

# ASPECT
set aspect [expr {($core_top - $core_bottom) / ($core_right - $core_left)}]
judge [expr {abs($aspect - 1.5) < 0.01}] [format "core %.2f x %.2f um, north-south over east-west %.3f" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $aspect]

# MACRO PLACEMENT
# Banks: the west pair mirrored against the west core edge, the east pair
# as drawn, one spine apart. Staging macros east of the banks, mirrored.
proc macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        judge 0 "$name is missing"
        return {}
    }
    return $inst
}

set bank0 [macro u_bank0.u_macro]
set bank1 [macro u_bank1.u_macro]
set bank2 [macro u_bank2.u_macro]
set bank3 [macro u_bank3.u_macro]
set link_stage [macro u_link_stage.u_macro]
set site_stage [macro u_site_stage.u_macro]
judge [expr {[llength $macros] == 6}] "[llength $macros] macros"

foreach inst [list $bank0 $bank1] {
    set box [microns [$inst getBBox]]
    judge [expr {[$inst getOrient] eq "MY" && abs([lindex $box 0] - $core_left) < 0.01}] \
        "[$inst getName] [$inst getOrient] at x [lindex $box 0], mirrored against the west edge"
}
foreach inst [list $bank2 $bank3] {
    set box [microns [$inst getBBox]]
    set west_box [microns [$bank0 getBBox]]
    set spine [expr {[lindex $box 0] - [lindex $west_box 2]}]
    judge [expr {[$inst getOrient] eq "R0" && abs($spine - $spine_width) < 1.0}] \
        [format "%s %s, spine %.2f um" [$inst getName] [$inst getOrient] $spine]
}
foreach inst [list $link_stage $site_stage] {
    set box [microns [$inst getBBox]]
    set bank_box [microns [$bank2 getBBox]]
    judge [expr {[$inst getOrient] eq "MY" && [lindex $box 0] >= [lindex $bank_box 2]}] \
        "[$inst getName] [$inst getOrient] east of the bank block"
}
foreach inst $macros {
    set box [microns [$inst getBBox]]
    set inside [expr {[lindex $box 0] >= $core_left && [lindex $box 1] >= $core_bottom
        && [lindex $box 2] <= $core_right && [lindex $box 3] <= $core_top}]
    judge [expr {$inside && [$inst isFixed]}] "[$inst getName] fixed inside the core"
}

# KEEP-OUTS
# No cell within the halo of a macro, and no row piece narrower than
# 14 um.
set intruders 0
foreach inst $cells {
    lassign [microns [$inst getBBox]] left bottom right top
    foreach macro $macros {
        lassign [microns [$macro getBBox]] macro_left macro_bottom macro_right macro_top
        if {$right > $macro_left - $halo && $left < $macro_right + $halo
            && $top > $macro_bottom - $halo && $bottom < $macro_top + $halo} {
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] "$intruders cells inside a macro halo of $halo um"

set short_rows 0
foreach row [$block getRows] {
    lassign [microns [$row getBBox]] left bottom right top
    if {$right - $left < $least_row} {
        incr short_rows
    }
}
judge [expr {$short_rows == 0}] "$short_rows rows shorter than $least_row um"

# PIN SIDES
set bank_block_south [lindex [microns [$bank1 getBBox]] 1]
set misplaced {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [microns [$term getBBox]] left bottom right top
    if {[string match s_axis_* $name]} {
        set ok [expr {$left <= $core_left + 0.5 && $top <= $bank_block_south}]
    } elseif {[string match res_* $name]} {
        set ok [expr {$right >= $core_right - 0.5}]
    } else {
        set ok [expr {$bottom <= $core_bottom + 0.5}]
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
judge [expr {[llength $misplaced] == 0}] "pins off their edge: [llength $misplaced] [lrange $misplaced 0 7]"

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry supply only.
set high_signals 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} {
                incr high_signals
            }
        }
    }
}
# Routed signal wires (the ECO level's final DEF) are read from the DEF's
# NETS section, since the database's wires give no shapes to a script.
set def_text [read [set def_file [open $::env(DEF_FILE)]]]
close $def_file
if {[regexp {\nNETS [0-9]+ ;(.*)\nEND NETS} $def_text -> nets_text]} {
    foreach {segment level} [regexp -all -inline {(?:ROUTED|NEW) M([0-9]+)} $nets_text] {
        if {$level > $top_signal_layer} {
            incr high_signals
        }
    }
}
judge [expr {$high_signals == 0}] "$high_signals signal pins or wires above M$top_signal_layer"

set settings [read [open flow/place.tcl]]
regexp -- {set_routing_layers\s+-signal\s+M(\d+)-M(\d+)} $settings -> lowest highest
judge [expr {[info exists highest] && $highest <= $top_signal_layer}] \
    "signal routing layers in flow/place.tcl end at M[expr {[info exists highest] ? $highest : "?"}]"

# THRESHOLDS
set share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 0}]
judge [expr {$share <= $slvt_share_limit}] \
    [format "SLVT %d of %d cells, %.1f%%, limit %.0f%%" $slvt_cells $logic_cells [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]

# SCAN
# Every flop is a scan flop whose enable comes from the scan_en port,
# through buffers or pairs of inverters (clock inverters too) only.
proc buffered_from {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [expr {$inverted ? "" : [$term getName]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(CK)?INV} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set plain_flops 0
set loose_enables 0
set scan_flops 0
# A finished layout also holds the chains' lockup latches (scan_lockup_*).
# Spare flops are counted apart, under SPARE CELLS.
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[regexp {^(DFF|DH|DL|ASYNC)} $name] && ![string match scan_lockup_* [$inst getName]]} {
        incr plain_flops
    }
    if {[regexp {^SDF} $name]} {
        incr scan_flops
        if {[buffered_from [[$inst findITerm SE] getNet]] ne "scan_en"} {
            incr loose_enables
        }
    }
}
judge [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops flops without scan"
judge [expr {$loose_enables == 0}] "$loose_enables scan flops whose enable is not scan_en"

# CHAINS
set settings [read [open flow/stitch.tcl]]
set chains [expr {[regexp -line {^set chains (\d+)$} $settings -> count] ? $count : 0}]
set scan_inputs 0
foreach term [$block getBTerms] {
    if {[string match {scan_in*} [$term getName]]} {
        incr scan_inputs
    }
}
judge [expr {$chains == 8 && $scan_inputs == 8}] "$chains chains in flow/stitch.tcl, $scan_inputs scan inputs, target 8"

# LANE 4
# Where the level guides lane 4 to the normalizer, every cell of the lane
# that keeps its name (registers and clock gates) must lie in the box.
if {[info exists lane4_box]} {
    lassign $lane4_box box_left box_bottom box_right box_top
    set members 0
    set outside 0
    foreach inst $cells {
        if {![string match $lane4_cells [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        incr members
        lassign [microns [$inst getBBox]] left bottom right top
        if {$left < $box_left || $bottom < $box_bottom || $right > $box_right || $top > $box_top} {
            incr outside
        }
    }
    judge [expr {$members > 0 && $outside == 0}] \
        "lane 4: $outside of $members cells outside the box $lane4_box"
}

# SPARE CELLS
# The groups that the level's grid and south band give, each of the
# thirteen cells of the specification's group; every input of a group on
# its tie-low cell, every other output open, no spare on a chain or a
# clock net (a clock-tree net, or before the tree the clock port's own); and no logic cell farther than 20 um from a group, in a
# straight line between centres. With SPARE_LIST, the cells placed by the
# place stage (its spares.txt) must all stand with the same master, place
# and orientation.
set spare_kinds {
    flop0 SDFHx1_ASAP7_75t_L inv0 INVx1_ASAP7_75t_L nand0 NAND2x1_ASAP7_75t_L nor0 NOR2x1_ASAP7_75t_L
    aoi AOI21x1_ASAP7_75t_L xor XOR2x1_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L
    oai OAI21x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L
    flop1 SDFHx1_ASAP7_75t_L
}
set spare_distance_limit 20.0
set expected_groups [expr {[lindex $spare_grid 0] * [lindex $spare_grid 1] + $spare_south}]
set groups {}
set misnamed 0
foreach inst $spares {
    if {[regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind] && [dict exists $spare_kinds $kind]
        && [dict get $spare_kinds $kind] eq [[$inst getMaster] getName]} {
        dict set groups $group $kind $inst
    } else {
        incr misnamed
    }
}
set incomplete 0
dict for {group members} $groups {
    if {[dict size $members] != [dict size $spare_kinds]} {
        incr incomplete
    }
}
judge [expr {[dict size $groups] == $expected_groups && $incomplete == 0 && $misnamed == 0}] \
    "spare groups [dict size $groups], expected $expected_groups ([join $spare_grid { x }] + $spare_south); [llength $spares] spare cells, $incomplete groups incomplete, $misnamed spare cells of no group"

# TAKEN_SPARES lists the spare cells that an ECO wired in (first field of
# each line). They keep their place and master, and the rules of unused
# spares hold for every other cell.
set taken {}
if {[info exists ::env(TAKEN_SPARES)]} {
    set taken_file [open $::env(TAKEN_SPARES)]
    foreach line [split [read $taken_file] \n] {
        if {$line ne ""} {
            lappend taken [lindex [split $line \t] 0]
        }
    }
    close $taken_file
    set unknown {}
    foreach name $taken {
        if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} $name -> group kind] || ![dict exists $groups $group $kind]} {
            lappend unknown $name
        }
    }
    judge [expr {[llength $taken] > 0 && [llength $unknown] == 0}] \
        "[llength $taken] spare cells taken by the ECO, [llength $unknown] of them not spare cells of a group [lrange $unknown 0 3]"
}

set untied 0
set loaded_outputs 0
set on_chain_or_clock 0
dict for {group members} $groups {
    if {![dict exists $members tie]} {
        continue
    }
    set tie_net [[[dict get $members tie] findITerm L] getNet]
    foreach {kind inst} $members {
        if {[lsearch -exact $taken [$inst getName]] >= 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && ([$net getSigType] eq "CLOCK"
                    || [lsearch -exact [lmap term [$net getBTerms] {$term getName}] clk] >= 0
                    || [lsearch -exact [lmap term [$net getBTerms] {$term getName}] cfg_clk] >= 0)} {
                incr on_chain_or_clock
            }
            if {[$iterm isInputSignal]} {
                if {$tie_net eq "NULL" || $net ne $tie_net} {
                    incr untied
                }
            } elseif {$kind ne "tie" && $net ne "NULL"
                    && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                incr loaded_outputs
                if {[string match flop* $kind]} {
                    incr on_chain_or_clock
                }
            }
        }
    }
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            if {![string match "spare_${group}_*" [[$iterm getInst] getName]]} {
                incr untied
            }
        }
    }
}
judge [expr {$untied == 0}] "$untied spare inputs not on their group's tie cell, or tie loads outside the group"
judge [expr {$loaded_outputs == 0}] "$loaded_outputs spare outputs with a load"
judge [expr {$on_chain_or_clock == 0}] "$on_chain_or_clock spare pins on a chain or a clock net"

# Every spare gate and tie cell that no ECO took, and the tie net of every
# group that gave none, keep dont_touch. Only a database carries it.
if {[info exists ::env(DB_FILE)]} {
    set loose_cells {}
    set loose_nets {}
    dict for {group members} $groups {
        set group_taken 0
        foreach {kind inst} $members {
            if {[lsearch -exact $taken [$inst getName]] >= 0} {
                set group_taken 1
            } elseif {![string match flop* $kind] && ![$inst isDoNotTouch]} {
                lappend loose_cells [$inst getName]
            }
        }
        if {!$group_taken && [dict exists $members tie]} {
            set tie_net [[[dict get $members tie] findITerm L] getNet]
            if {$tie_net ne "NULL" && ![$tie_net isDoNotTouch]} {
                lappend loose_nets [$tie_net getName]
            }
        }
    }
    judge [expr {[llength $loose_cells] == 0 && [llength $loose_nets] == 0}] \
        "[llength $loose_cells] untaken spare gates or tie cells and [llength $loose_nets] tie nets of untouched groups without dont_touch [lrange [concat $loose_cells $loose_nets] 0 3]"
}

# Distances on a bucket grid of group centres
set centres {}
dict for {group members} $groups {
    set xs {}
    set ys {}
    foreach {kind inst} $members {
        lassign [microns [$inst getBBox]] x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}
set largest 0.0
set farthest ""
if {[llength $centres]} {
    foreach inst $cells {
        set name [$inst getName]
        if {[string match spare_* $name] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            continue
        }
        lassign [microns [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set nearest ""
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $largest} {
            set largest $nearest
            set farthest $name
        }
    }
}
judge [expr {[llength $centres] > 0 && $largest <= $spare_distance_limit}] \
    [format "largest distance from a logic cell to a spare group %.1f um (%s), limit %.0f um" \
        $largest $farthest $spare_distance_limit]

if {[info exists ::env(SPARE_LIST)]} {
    set changed {}
    set listed 0
    set list_file [open $::env(SPARE_LIST)]
    foreach line [split [read $list_file] \n] {
        if {$line eq ""} {
            continue
        }
        incr listed
        lassign $line name master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend changed "$name removed"
        } elseif {[[$inst getMaster] getName] ne $master} {
            lappend changed "$name resized"
        } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            lappend changed "$name moved"
        }
    }
    close $list_file
    judge [expr {$listed > 0 && $listed == [llength $spares] && [llength $changed] == 0}] \
        "spare cells against the place stage's list: $listed listed, [llength $spares] here, [llength $changed] removed, moved or resized [lrange $changed 0 3]"
}

puts "$failures failed"
if {$failures} {
    exit 1
}
