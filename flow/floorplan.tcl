source flow/level.tcl
set platform $::env(PLATFORM_DIR)

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
source flow/libraries.tcl
read_verilog $build/synth/dslash_tile.v
link_design dslash_tile
read_sdc constraints/func.sdc

# OUTLINE
# The outline was fixed at the level's RTL freeze and the chip reserves it
# for each tile, so the level's settings give it as figures, on the
# 0.432 um site grid and the 0.54 um row grid. The specification's Outline
# paragraph derives it. The utilization that the netlist gives on it is
# printed, with flops counted at the area of their scan twin, which
# replaces them right after this stage.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub {^DFFHQN(x[0-9])} $name {SDFH\1} twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl

# MACROS
# The four banks form a 2x2 block at the north end of the west side. The
# west pair is mirrored so its pins face east, the east pair faces west,
# and the spine between them takes the input packing, the wrappers, the
# gather and the projector. The two staging macros stand east of the bank
# block, mirrored with pins east towards the link unit and the lanes.
proc macros_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort $names]
}

lassign [macros_of fakeram7_256x256] bank0 bank1 bank2 bank3
lassign [macros_of fakeram_256x128] link_stage site_stage
set bank_master [$db findMaster fakeram7_256x256]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set macro_height [expr {double([$bank_master getHeight]) / $dbu}]

# Macro corners sit on a 0.432 um grid, common to the sites and the M4 and
# M5 tracks, so the placer keeps them where they are put. Macros never
# abut: the router can't reach the pins along a shared edge, so the two
# macro rows keep 2.16 um apart and the staging macros 2 um from the banks.
set grid 0.432
set row_gap 2.16
set stage_gap 2.0
set south [expr {floor(($core_height - 2 * $macro_height - $row_gap) / $grid) * $grid}]
set north [expr {$south + $macro_height + $row_gap}]
set east_banks [expr {ceil(($bank_width + $spine) / $grid) * $grid}]
set stages [expr {ceil(($east_banks + $bank_width + $stage_gap) / $grid) * $grid}]

place_macro -macro_name $bank0 -location [list 0 $north] -orientation MY
place_macro -macro_name $bank1 -location [list 0 $south] -orientation MY
place_macro -macro_name $bank2 -location [list $east_banks $north] -orientation R0
place_macro -macro_name $bank3 -location [list $east_banks $south] -orientation R0
place_macro -macro_name $link_stage -location [list $stages $north] -orientation MY
place_macro -macro_name $site_stage -location [list $stages $south] -orientation MY

# ROWS AND TAPS
# Rows keep 2 um from every macro, and a row piece under 14 um beside a
# macro is dropped, because the kit's taps can't serve it.
set halo 2.0
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo \
    -row_min_width 14

file mkdir $build/floorplan
write_db $build/floorplan/dslash_tile.odb
write_def $build/floorplan/dslash_tile.def
