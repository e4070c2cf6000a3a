# Port slacks of the block or of its timing view

set build $::env(BUILD)
set corner $::env(CORNER)
set side $::env(SIDE)
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]

# Time the block with the corner's cells, read as sign-off reads it, or the raw timing view under a
# top with the corner's functional view SDC, as the chip will read it. Both sessions run in
# OpenSTA, whose port delays differ from the layout tool's by up to 29 ps on this block.
# Read the cells ahead of the macros, whose libraries would set the session's time unit to ns.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach flavour {LVT RVT SLVT} {
    dict for {group release} $releases {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
    }
}
# SRAM macros of the configuration, the released set unless the build names another
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64"}]
foreach macro $sram_macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
set file [open $build/views/celle_alf.v]
set header [read $file 20000]
close $file
if {$side eq "block"} {
    read_verilog $build/views/celle_alf.v
    link_design celle_alf
    read_spef $build/views/celle_alf_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    read_spef $build/views/celle_alf_$corner.spef
} else {
    read_liberty $build/views/raw/celle_alf_$corner.lib
    set ports {}
    set declarations {}
    foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $header] {
        lappend ports $name
        lappend declarations "    $direction $range $name;"
    }
    set top $build/views/raw/top.v
    set file [open $top w]
    puts $file "module view_top ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file "    celle_alf u_block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $top
    link_design view_top
    read_sdc $build/views/celle_alf_func_$corner.sdc
}

# write the worst setup and hold slack of every port's paths, in ps
proc slack_of {port side} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side]
    }
    if {![llength $paths]} {
        return -
    }
    format %.3f [get_property [lindex $paths 0] slack]
}
set target $build/views/raw/${side}_$corner.txt
set file [open $target w]
foreach port [get_ports *] {
    if {[get_full_name $port] in {clk pclk}} continue
    puts $file "[get_full_name $port] [get_property $port direction] [slack_of $port max] [slack_of $port min]"
}
close $file
puts "view margin: wrote the port slacks of the $side to $target"
