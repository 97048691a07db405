lassign $argv platform out sdc lanes
set sources [lrange $argv 4 end]
set nldm $platform/lib/NLDM

# LIBRARIES
# LVT comes first, so flops and clock gates are LVT. SLVT adds logic cells
# only. The RVT buffer library is read for the ports' driving cell alone.
foreach vt {LVT SLVT} {
    if {$vt eq "LVT"} {
        read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    }
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $nldm/fakeram7_256x256.lib
read_liberty $nldm/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef

# CELL CHOICE
# Every flop must have a scan twin (DFFHQN to SDFH), so DFFHQx4, the
# set-reset flop and the latches stay out. Scan flops come only from the
# swap after the floorplan.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    *_ASAP7_75t_R
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
    SDF*
}
set_thread_count 4

# DESIGN
read_rtl -top dslash_tile -define DSLASH_LANES=$lanes -ignore_assertions {*}$sources

# Registers stay one for one with the RTL, holding the RTL's value, so
# that the equivalence check and the scan swap see every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# The clock gates are instantiated cells. An always-open gate would be
# swept without this.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# BUILD
# -provable keeps to rewrites that the equivalence check can follow.
# Without it the check against the RTL gave no verdict in 20 minutes.
file mkdir $out
synthesize -provable -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist -noattr $out/dslash_tile.v
