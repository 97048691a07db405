# SS corner. Flops and clock gates are LVT only, logic is LVT or SLVT, the
# RVT buffer library serves as the ports' driving cell alone, and the
# SRAMs' typical view comes last.
set nldm $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $nldm/fakeram7_256x256.lib
read_liberty $nldm/fakeram_256x128.lib

# Every flop keeps a scan twin.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    *_ASAP7_75t_R
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
}
