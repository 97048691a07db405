set platform $::env(PLATFORM_DIR)
set netlist $::env(NETLIST_FILE)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $netlist
link_design dslash_tile

# AREA
# Flops count at the area of the scan twin that replaces them after the
# floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The core holds cells and macros at the starting utilization, 1.5 times
# as tall as wide. The width is rounded up to the site, and the height,
# 1.5 times that width, up to the row.
set utilization 0.54
set aspect 1.5
set site 0.432
set row 0.54
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set exact_width [expr {sqrt($core_area / $aspect)}]
set width [expr {ceil($exact_width / $site - 1e-9) * $site}]
set height [expr {ceil($aspect * $width / $row - 1e-9) * $row}]

set digest [string range [exec sha256sum $netlist] 0 11]
puts [format "# Outline from %s (sha256 %s): cells %.0f um2 with flops at their scan twin's area, %d macros %.0f um2," \
    $netlist $digest $cell_area $macros $macro_area]
puts [format "# core %.0f um2 at %.0f%%, %.2f x %.2f um before rounding, utilization %.1f%% after" \
    $core_area [expr {100 * $utilization}] $exact_width [expr {$aspect * $exact_width}] \
    [expr {100 * ($cell_area + $macro_area) / $width / $height}]]
puts [format "set core_width %.3f" $width]
puts [format "set core_height %.3f" $height]
