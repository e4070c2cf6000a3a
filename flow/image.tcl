# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
# SRAM macros of the configuration, the released set unless the build names another
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64"}]
foreach macro $sram_macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros, pins, the keep-out and the clock wires. Signal and supply wires would cover
# the rest of a routed layout.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -width $width \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
    $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
