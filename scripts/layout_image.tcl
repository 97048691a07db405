set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF_FILE)

# Cells and macros, without the supply nets and the lowest layers. The
# small picture of the README leaves out the signal wires too.
set hidden {M1 M2}
if {[info exists ::env(IMAGE_CELLS_ONLY)]} {
    lappend hidden M3 M4 M5 M6 M7 M8 M9
}
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
