# SPARE CELLS
# Sourced by the place stage after global placement and before repair and
# detailed placement ("Spare cells" in the specification). Groups of spare
# cells go on a regular grid over the core, with a few more in the south
# band, so that a later fix can be made in the metal masks alone.
#
# Each group is one stretch of one row: the cells below, abutted in this
# order, with every input on the group's tie-low cell and every output
# open. Each cell is named spare_G_KIND, G being the group's number, and
# the tie net spare_G_low, since a net named like a cell breaks the
# netlist's reading. The
# spare flops hold no state and sit on no chain and no clock tree until an
# ECO connects them.
set spare_cells {
    flop0 SDFHx1_ASAP7_75t_L
    inv0  INVx1_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L
    nor0  NOR2x1_ASAP7_75t_L
    aoi   AOI21x1_ASAP7_75t_L
    xor   XOR2x1_ASAP7_75t_L
    tie   TIELOx1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    oai   OAI21x1_ASAP7_75t_L
    nor1  NOR2x1_ASAP7_75t_L
    nand1 NAND2x1_ASAP7_75t_L
    inv1  INVx1_ASAP7_75t_L
    flop1 SDFHx1_ASAP7_75t_L
}

# Keep-outs: no group within 5 um of a macro (its 2 um halo and the
# column where the clock-tree stage puts each macro's clock buffer) or of
# a block pin (the port buffers and the cfg_clk delay buffers, which the
# flow puts beside their pins). The flow reserves no other clock-tree
# channel.
set spare_macro_keepout 5.0
set spare_pin_keepout 5.0

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_microns {value} {
    expr {double($value) / $::spare_dbu}
}

# GRID
# spare_grid gives the columns and rows of the level's grid, and
# spare_south the extra groups of the south band. Grid points sit at the
# centres of equal cells of the core. The south band's groups sit between
# the points of the grid's first row, on the boundaries between columns
# nearest the mean place of the configuration block's and the sequencer's
# named cells, where register fixes fall most.
set core [$spare_block getCoreArea]
set core_left [spare_microns [$core xMin]]
set core_bottom [spare_microns [$core yMin]]
set core_width [expr {[spare_microns [$core xMax]] - $core_left}]
set core_height [expr {[spare_microns [$core yMax]] - $core_bottom}]
lassign $spare_grid spare_columns spare_rows
set pitch_x [expr {$core_width / $spare_columns}]
set pitch_y [expr {$core_height / $spare_rows}]
set targets {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        lappend targets [list [expr {$core_left + ($column + 0.5) * $pitch_x}] \
            [expr {$core_bottom + ($row + 0.5) * $pitch_y}]]
    }
}
set south_x 0.0
set south_count 0
foreach inst [$spare_block getInsts] {
    if {[regexp {^u_(cfg|sched)\.} [$inst getName]]} {
        set box [$inst getBBox]
        set south_x [expr {$south_x + [spare_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
        incr south_count
    }
}
if {$south_count == 0} {
    error "spares: no cell of the configuration block or the sequencer"
}
set south_x [expr {$south_x / $south_count}]
set boundaries {}
for {set column 1} {$column < $spare_columns} {incr column} {
    set x [expr {$core_left + $column * $pitch_x}]
    lappend boundaries [list [expr {abs($x - $south_x)}] $x]
}
foreach boundary [lrange [lsort -real -index 0 $boundaries] 0 [expr {$spare_south - 1}]] {
    lappend targets [list [lindex $boundary 1] [expr {$core_bottom + 0.5 * $pitch_y}]]
}
puts [format "spares: grid %d x %d at %.2f x %.2f um, %d more in the south band" \
    $spare_columns $spare_rows $pitch_x $pitch_y $spare_south]

# FREE STRETCHES
# A row is free where no fixed cell (tap or end cap), keep-out or group
# already placed stands. Cells that global placement put there are moved
# out by detailed placement.
set group_width 0
foreach {kind master} $spare_cells {
    incr group_width [[[ord::get_db] findMaster $master] getWidth]
}
set keepouts {}
foreach inst [$spare_block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set margin [expr {round($spare_macro_keepout * $spare_dbu)}]
    } elseif {[$inst isFixed]} {
        set margin 0
    } else {
        continue
    }
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach term [$spare_block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set margin [expr {round($spare_pin_keepout * $spare_dbu)}]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}

# The free stretches of a row, as pairs of site-aligned x.
proc free_stretches {row blocked} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set cuts {}
    foreach keepout $blocked {
        lassign $keepout left bottom right top
        if {$top > [$box yMin] && $bottom < [$box yMax] && $right > [$box xMin] && $left < [$box xMax]} {
            lappend cuts [list $left $right]
        }
    }
    set free {}
    set start $origin
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut left right
        set end [expr {$origin + (($left - $origin) / $site) * $site}]
        if {$end > $start} {
            lappend free [list $start $end]
        }
        set right_site [expr {$origin + (($right - $origin + $site - 1) / $site) * $site}]
        set start [expr {max($start, $right_site)}]
    }
    if {[$box xMax] > $start} {
        lappend free [list $start [$box xMax]]
    }
    return $free
}

# PLACEMENT
# Each group goes where its centre is nearest the target point, in a
# straight line, and is fixed there.
set spare_groups {}
set moved_far 0.0
foreach target $targets {
    lassign $target target_x target_y
    set tx [expr {round($target_x * $spare_dbu)}]
    set ty [expr {round($target_y * $spare_dbu)}]
    set best ""
    set nearest {}
    foreach row [$spare_block getRows] {
        set box [$row getBBox]
        lappend nearest [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $ty)}] $row]
    }
    foreach candidate [lsort -integer -index 0 $nearest] {
        lassign $candidate dy row
        if {$best ne "" && $dy >= [lindex $best 0]} {
            break
        }
        set site [[$row getSite] getWidth]
        foreach stretch [free_stretches $row $keepouts] {
            lassign $stretch left right
            if {$right - $left < $group_width} {
                continue
            }
            set x [expr {$tx - $group_width / 2}]
            set x [expr {$left + round(double($x - $left) / $site) * $site}]
            set x [expr {min(max($x, $left), $left + (($right - $group_width - $left) / $site) * $site)}]
            set distance [expr {hypot($x + $group_width / 2 - $tx, $dy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row $x]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free stretch for a group near [format {%.1f %.1f} $target_x $target_y]"
    }
    lassign $best distance row x
    set group [llength $spare_groups]
    set box [$row getBBox]
    set tie_net [odb::dbNet_create $spare_block "spare_${group}_low"]
    $tie_net setSigType SIGNAL
    set members {}
    set left $x
    foreach {kind master} $spare_cells {
        set inst [odb::dbInst_create $spare_block [[ord::get_db] findMaster $master] "spare_${group}_$kind"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$kind eq "tie"} {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend members $inst
    }
    lappend keepouts [list $left [$box yMin] $x [$box yMax]]
    lappend spare_groups $members
    set moved_far [expr {max($moved_far, $distance)}]
}
global_connect

# The gates, the tie cells and the tie nets are dont_touch, so that no
# repair resizes, removes or buffers them. The flops are not, since that
# stops the clock-tree builder; the floorplan check shows that no stage
# removes, moves or clocks one.
set spare_count 0
foreach members $spare_groups {
    foreach inst $members {
        incr spare_count
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    [[[lindex $members 0] findITerm CLK] getNet] setDoNotTouch 1
}
puts [format "spares: %d groups, %d cells, %.2f um each; the farthest %.1f um from its point" \
    [llength $spare_groups] $spare_count [spare_microns $group_width] [spare_microns $moved_far]]

# The groups as placed, for the checks of later stages.
file mkdir $build/place
set list_file [open $build/place/spares.txt w]
foreach members $spare_groups {
    foreach inst $members {
        lassign [$inst getLocation] x y
        puts $list_file [format "%s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
}
close $list_file
