source flow/level.tcl
source flow/libraries.tcl
read_db $build/pdn/dslash_tile.odb

# SCAN FLOPS
# Every flop is rebuilt as its scan twin of the same drive and threshold,
# under its own name. The scan enable comes from the port, and each scan
# input is looped back to its own flop's output until the chains are
# stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx[0-9]_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach flop $flops {
    set name [$flop getName]
    regsub {^DFF([HL])QN} [[$flop getMaster] getName] {SDF\1} twin
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            odb::dbITerm_connect [$scan findITerm $pin] $net
        }
    }
    odb::dbITerm_connect [$scan findITerm SE] $scan_enable
    if {[dict get $nets QN] eq "NULL"} {
        odb::dbITerm_connect [$scan findITerm SI] $scan_enable
    } else {
        odb::dbITerm_connect [$scan findITerm SI] [dict get $nets QN]
    }
}
puts "scan flops: [llength $flops]"

# The new cells join the supply nets by the grid's own rules.
global_connect

file mkdir $build/scan
write_db $build/scan/dslash_tile.odb
write_def $build/scan/dslash_tile.def
