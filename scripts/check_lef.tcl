set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF_FILE)
read_lef $::env(LEF_FILE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

# OUTLINE
# The die was frozen with the level's RTL, as its settings give it, from
# the origin.
source flow/level.tcl
set die_width $core_width
set die_height $core_height
set master [[ord::get_db] findMaster dslash_tile]
if {$master eq "NULL"} {
    puts "FAIL no macro dslash_tile in $::env(LEF_FILE)"
    exit 1
}
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
lassign [$master getOrigin] origin_x origin_y
judge [expr {abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005 && $origin_x == 0 && $origin_y == 0}] \
    [format "outline %.3f x %.3f um at (%g, %g), frozen die %.3f x %.3f um" \
        $width $height [expr {$origin_x / $dbu}] [expr {$origin_y / $dbu}] $die_width $die_height]
set die [$block getDieArea]
judge [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == [$master getWidth] && [$die yMax] == [$master getHeight]}] \
    "outline equals the routed layout's die"

# PINS
set layout_pins {}
foreach term [$block getBTerms] {
    dict set layout_pins [$term getName] [$term getSigType]
}
set view_pins {}
foreach mterm [$master getMTerms] {
    dict set view_pins [$mterm getName] $mterm
}
set absent [lmap name [dict keys $layout_pins] {expr {[dict exists $view_pins $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $view_pins] {expr {[dict exists $layout_pins $name] ? [continue] : $name}}]
judge [expr {[llength $absent] == 0 && [llength $extra] == 0}] \
    "[dict size $view_pins] pins against [dict size $layout_pins] ports: absent [llength $absent] [join [lrange $absent 0 7]], extra [llength $extra] [join [lrange $extra 0 7]]"

# PIN EDGES AND LAYERS
# s_axis_* on the west edge south of the bank block, res_* on the east
# edge, every other signal on the south edge, and signals on M4 or M5.
set bank_block_south [expr {[[[$block findInst u_bank1.u_macro] getBBox] yMin] / $dbu}]
set signal_layers {M4 M5}
set off_edge {}
set wrong_layer {}
set signals 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {$layer ni $signal_layers} {
                lappend wrong_layer "$name:$layer"
            }
            set left [expr {[$box xMin] / $dbu}]
            set bottom [expr {[$box yMin] / $dbu}]
            set right [expr {[$box xMax] / $dbu}]
            set top [expr {[$box yMax] / $dbu}]
            if {[string match s_axis_* $name]} {
                set ok [expr {$left == 0 && $top <= $bank_block_south}]
            } elseif {[string match res_* $name]} {
                set ok [expr {abs($right - $width) < 0.0005}]
            } else {
                set ok [expr {$bottom == 0}]
            }
            set inside [expr {$left >= 0 && $bottom >= 0 && $right <= $width + 0.0005 && $top <= $height + 0.0005}]
            if {!($ok && $inside)} {
                lappend off_edge $name
            }
        }
    }
    if {$shapes == 0} {
        lappend wrong_layer "$name:none"
    }
}
set off_edge [lsort -unique $off_edge]
judge [expr {[llength $off_edge] == 0}] \
    [format "%d signal pins, off their edge: %d %s" $signals [llength $off_edge] [join [lrange $off_edge 0 7]]]
judge [expr {[llength $wrong_layer] == 0}] \
    "signal pins on [join $signal_layers " or "]: [llength $wrong_layer] shapes elsewhere [join [lrange $wrong_layer 0 7]]"

# SUPPLY PINS
# The view keeps the layout's supply pins: the M9 straps, and the ends of
# rails and straps where the grid meets the die edge.
foreach supply {VDD VSS} {
    set term [$block findBTerm $supply]
    set mterm [$master findMTerm $supply]
    set layout_shapes {}
    set layers {}
    if {$term ne "NULL"} {
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                lappend layout_shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict incr layers $layer
            }
        }
    }
    set view_shapes {}
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend view_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set lost [lmap shape $layout_shapes {expr {$shape in $view_shapes ? [continue] : $shape}}]
    set extra [lmap shape $view_shapes {expr {$shape in $layout_shapes ? [continue] : $shape}}]
    judge [expr {[dict exists $layers M9] && [llength $lost] == 0 && [llength $extra] == 0}] \
        [format "%s: %d pin shapes in the layout (%s), %d missing from the view, %d extra" $supply [llength $layout_shapes] \
            [join [lmap layer [lsort [dict keys $layers]] {list $layer [dict get $layers $layer]}] ", "] [llength $lost] [llength $extra]]
}

puts "$failures failed"
if {$failures} {
    exit 1
}
