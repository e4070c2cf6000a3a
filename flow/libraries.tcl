# Libraries and layout views

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set_thread_count 8

# read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
# SRAM macros of the configuration, the released set unless the build names another
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64"}]
foreach macro $sram_macros {
    read_lef $platform/lef/$macro.lef
}

# read the slow corner
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
foreach macro $sram_macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# keep synthesis's cell choices
set_dont_use {DFFHQx4_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
