# Block timing with a view SDC

set build $::env(BUILD)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# read the corner's cells and macros, and the block's netlist
puts "read-back: $mode mode, $corner corner, block netlist"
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
read_verilog $build/views/celle_alf.v
link_design celle_alf

# Read the constraints between markers, so that their messages can be found in the log. With
# SDC=source, read the mode's own constraints instead, which measure the clock arrivals through
# sign-off's procedures once the parasitics are in. A speed grade passes its own functional
# constraints in SDC_FUNC.
if {[info exists ::env(SDC)] && $::env(SDC) eq "source"} {
    set sdc constraints/celle_alf_$mode.sdc
    if {$mode eq "func" && [info exists ::env(SDC_FUNC)]} {
        set sdc $::env(SDC_FUNC)
    }
    set slacks $out/block_source_$corner.txt
    read_spef $build/views/celle_alf_$corner.spef
    set ::clock_tree_built 1
} else {
    set sdc $build/views/celle_alf_$mode.sdc
    set slacks $out/block_$corner.txt
}
puts "read-back: sdc begin $sdc"
read_sdc $sdc
puts "read-back: sdc end"
read_spef $build/views/celle_alf_$corner.spef

# Report what the constraints leave open. In the shift mode every clock gate has its test enable
# held at 1, which OpenSTA reads as a gate that passes no rising edge, so the registers behind the
# gates have no clock here. Count those endpoints apart; sign-off times them.
puts "read-back: check_setup begin"
if {$mode eq "shift"} {
    check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
} else {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts "read-back: check_setup end"
if {$mode eq "shift"} {
    with_output_to_variable text [list check_setup -unconstrained_endpoints]
    puts "read-back: [string trim $text]"
}
puts [format "read-back: worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach side {max min} {
    report_checks -path_delay $side -format end -group_path_count 3
}

# write the worst setup and hold slack of every port's paths
proc port_slack {port side} {
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side]
    }
    if {![llength $ends]} {
        return -
    }
    format %.2f [get_property [lindex $ends 0] slack]
}
if {$mode eq "func"} {
    set file [open $slacks w]
    foreach name [lsort [lmap port [get_ports *] { get_full_name $port }]] {
        set port [get_ports $name]
        puts $file "$name [port_slack $port max] [port_slack $port min]"
    }
    close $file
    puts "read-back: wrote the port slacks to $slacks"
}
