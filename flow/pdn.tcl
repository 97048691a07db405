source flow/level.tcl
source flow/libraries.tcl
read_db $build/floorplan/dslash_tile.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 (doubled on M2, where the vias up to M5 land), straps on M5
# and M6, and a mesh on M7, M8 and M9. The block's supply pins are on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# The default via arrays break the V6 cut spacing and the wire rules at
# V8, so those connections get a wider cut pitch. V7 has the spacing rule
# of V6 and gets the same pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Each SRAM has its supply pins on M4, across its whole width. M5 straps
# over the macro pick them up and join the core's M6 straps.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x128} \
    -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# PINS
# Pins go in after the grid, so that the pin placer sees the straps and
# keeps signal pins off them. The input stream enters on the west edge
# south of the bank block, where the spine opens. Results and hold leave on
# the east edge, and the configuration port, clocks, resets and scan use
# the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_south 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bank_south [expr {min($bank_south, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
set west_top [expr {$bank_south - 2.0}]
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:0-$west_top
set_io_pin_constraint -pin_names [get_ports res_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {cfg_* clk rst_n scan_*}] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5

file mkdir $build/pdn
write_db $build/pdn/dslash_tile.odb
write_def $build/pdn/dslash_tile.def
