# Timing view and parasitics of one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count 8

# read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# Read this corner alone. With several corners loaded, every view gets the slow corner's clock to
# output, which hides hold misses at the chip. The macros have a typical view only.
set process [dict get {slow SS typical TT fast FF} $corner]
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach flavour {LVT RVT SLVT} {
    dict for {group release} $releases {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
    }
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/final/celle_alf.odb

# time the functional mode as the chip sees it, with the clock trees built
set ::clock_tree_built 1
read_sdc $build/views/model.sdc

# Extract the routed wires and write them for this corner. The kit's extraction rules hold a single
# corner, so the files of the three corners hold the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/celle_alf_$corner.spef
read_spef $build/views/celle_alf_$corner.spef

# report the slack that the model carries, then write it
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name celle_alf_$corner $build/views/celle_alf_$corner.lib
puts "timing view: wrote $build/views/celle_alf_$corner.lib"
