set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count 8

# technology, cells and the payload macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

# slow corner
foreach flavour {LVT SLVT RVT} {
    foreach group {AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz
                   OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz
                   SEQ_${flavour}_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# cells kept out of repair
# The kit's bar on the smallest sizes stays. It holds the HB delay cells too until hold repair after
# the clock tree frees them, because port buffering and slew repair would take them as their smallest
# buffers. Flops stay LVT and scannable: no flop without an SDFH twin, no falling edge, no asynchronous
# control.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL*
                             DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}]

# wire values
source $platform/setRC.tcl
