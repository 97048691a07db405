set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(EDITED_DEF)
set block [ord::get_db_block]

# NETS TO ROUTE
set routed {}
set list_file [open $::env(ROUTE_NETS)]
foreach name [split [read $list_file] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco2_route: net $name is not in $::env(EDITED_DEF)"
    }
    if {[$net isSpecial]} {
        error "eco2_route: net $name is a special net"
    }
    dict set routed $name $net
}
close $list_file
puts "eco2_route: [dict size $routed] nets to route"

# CLOCK BRANCHES
# A listed net that keeps its wiring gains a pin (a clock leaf takes a new
# flop). The router routes such a net anew where its wiring runs above the
# top routing layer, and it can drop a patch elsewhere. Its wiring is held
# instead, and each new pin is routed as a net of its own to the nearest pin
# that the wiring reaches. The splice appends that branch to the net. The
# branch lands on the anchor pin beside the net's own via, so the two join
# through the pin's M1.
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc wired_terms {net} {
    set shapes {}
    $::shape_itr begin [$net getWire]
    while {[$::shape_itr next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} {
                set via [$::shape getVia]
            }
            lassign [$::shape getViaXY] x y
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                lappend shapes [list [$layer getName] $x $y $x $y]
            }
        } else {
            lappend shapes [list [[$::shape getTechLayer] getName] \
                [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
        }
    }
    set wired {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set pin_layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                lappend pin_layers [[$geometry getTechLayer] getName]
            }
        }
        foreach item $shapes {
            lassign $item layer x1 y1 x2 y2
            if {[lsearch $pin_layers $layer] >= 0 && $x1 <= [$box xMax] && $x2 >= [$box xMin]
                && $y1 <= [$box yMax] && $y2 >= [$box yMin]} {
                lappend wired $iterm
                break
            }
        }
    }
    return $wired
}

proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set branches {}
foreach name [dict keys $routed] {
    set net [dict get $routed $name]
    if {[$net getWire] eq "NULL"} {
        continue
    }
    dict unset routed $name
    set anchors [wired_terms $net]
    set new_terms {}
    foreach iterm [$net getITerms] {
        if {[lsearch $anchors $iterm] < 0} {
            lappend new_terms $iterm
        }
    }
    if {$new_terms eq ""} {
        puts "eco2_route: net $name reaches every pin with its wiring and is held"
        continue
    }
    foreach iterm $new_terms {
        if {$anchors eq ""} {
            error "eco2_route: net $name has no pin on its wiring for a branch to reach"
        }
        lassign [centre $iterm] x y
        set anchor ""
        foreach candidate $anchors {
            lassign [centre $candidate] anchor_x anchor_y
            set distance [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
            if {$anchor eq "" || $distance < $best} {
                set anchor $candidate
                set best $distance
            }
        }
        set anchors [lsearch -all -inline -not -exact $anchors $anchor]
        set index [llength $branches]
        while {[$block findNet eco2_branch_$index] ne "NULL"} {
            incr index
        }
        set branch [odb::dbNet_create $block eco2_branch_$index]
        $branch setSigType [$net getSigType]
        if {[$net getNonDefaultRule] ne "NULL"} {
            $branch setNonDefaultRule [$net getNonDefaultRule]
        }
        foreach term [list $iterm $anchor] {
            $term disconnect
            $term connect $branch
        }
        dict set routed [$branch getName] $branch
        lappend branches [list [$branch getName] $name]
        puts "eco2_route: [$branch getName] joins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
            to $name at [[$anchor getInst] getName]/[[$anchor getMTerm] getName], $best dbu apart"
    }
}
set branch_file [open $out/branches.txt w]
foreach pair $branches {
    puts $branch_file [join $pair]
}
close $branch_file

# HELD NETS
# The router moves any regular net that it meets, and FIXED wiring or
# dont_touch does not stop it. Every other net therefore becomes a special
# net whose shapes are special wires, which the router keeps as they are.
# Nets without wiring are held too, so that the router leaves them alone.
# The shape type is set to COREWIRE because a box of type NONE is read
# back with both ends extended by half its width.
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco2_route: net [$net getName] has no wiring and is not listed"
    }
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shape_itr begin $wire
        while {[$shape_itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y COREWIRE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco2_route: $held nets held with $held_shapes shapes"

# LAYERS
# Signal connections and the new clock branches are routed on M2 to M5
# alone. M6 and above then change only where the edit took up a net's
# wiring.
set_routing_layers -signal M2-M5 -clock M2-M5

# ROUTE
# The supply mesh runs past the die edge, which the global router reports
# once for every shape.
suppress_message GRT 41
global_route -allow_congestion -verbose
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M5 \
    -output_drc $out/drc.rpt \
    -verbose 1

write_def $out/dslash_tile.def

# ROUTING CHECK
# A branch meets its net's held wiring at the anchor pin, which the router
# reports as a short or a small area between two nets. Those marks vanish
# when the branch is spliced into its net, so they are only counted here,
# and the spliced DEF is checked again as a whole.
set owner {}
foreach pair $branches {
    lassign $pair branch name
    dict set owner $branch $name
    dict set owner $name $name
}
set report [open $out/drc.rpt]
set violations 0
set merged 0
foreach record [lrange [split [string map [list "violation type:" \x01] [read $report]] \x01] 1 end] {
    set groups {}
    set sources ""
    regexp {srcs:([^\n]*)} $record -> sources
    foreach source [split [string trim $sources]] {
        if {![regexp {^net:(.+)$} $source -> name] || ![dict exists $owner $name]} {
            lappend groups ""
        } else {
            lappend groups [dict get $owner $name]
        }
    }
    if {[llength [lsort -unique $groups]] == 1 && [lindex $groups 0] ne ""} {
        incr merged
    } else {
        incr violations
    }
}
close $report
puts "eco2_route: $violations routing violations, $merged more between a net and its own branches"
if {$violations > 0} {
    error "eco2_route: $violations routing violations in $out/drc.rpt"
}
