set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF_FILE)

# The level's settings give the planned cells, and SLVT is allowed on at
# most 28% of them. Taps, fillers and decaps are no cells here; spare
# cells are, and are also counted apart.
source flow/level.tcl
set planned $planned_cells
set slvt_limit 0.28

set cells 0
set spares 0
set slvt 0
set flops 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    if {[string match spare_* [$inst getName]]} {
        incr spares
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
    if {[regexp {^(SDF|DFF)} $name]} {
        incr flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
        incr buffers
    }
}
set share [expr {double($slvt) / $cells}]

set report [open $::env(REPORT_FILE) w]
foreach line [list \
    [format "placed cells %d, %+.1f%% against the planned %d" $cells [expr {100.0 * ($cells - $planned) / $planned}] $planned] \
    [format "spare cells %d, placed cells without them %d" $spares [expr {$cells - $spares}]] \
    [format "flops %d, buffers %d, spares included" $flops $buffers] \
    [format "SLVT cells %d, %.1f%% of all, limit %.0f%%: %s" $slvt [expr {100 * $share}] [expr {100 * $slvt_limit}] \
        [expr {$share <= $slvt_limit ? "ok" : "FAIL"}]]] {
    puts $line
    puts $report $line
}
close $report
if {$share > $slvt_limit} {
    exit 1
}
