# Celle-ALF synthesis with gatesyn

# Usage: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# read the slow corner in three flavours, macros last
puts "synth: reading libraries"
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
# SRAM macros of the configuration, the released set unless the build names another
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64"}]
foreach macro $sram_macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# read the layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $sram_macros {
    read_lef $platform/lef/$macro.lef
}

# DFFHQx4 has no scan twin, and the scan flops are swapped in after the floorplan.
set_dont_use {DFFHQx4_* SDF* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# keep registers by name and polarity for the equivalence check
puts "synth: reading [llength $sources] RTL files"
read_rtl -top celle_alf {*}$sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# time against the functional constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Derate cells 5% further than layout does, to leave room for the wires and legalization that the
# estimate misses.
set_timing_derate -late 1.10 -cell_delay

# build and write the netlist
puts "synth: building"
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist $out/celle_alf.v
puts "synth: wrote $out/celle_alf.v"
