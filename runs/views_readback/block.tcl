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
# SRAM macros of the configuration, the released set unless the build names another
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64"}]
foreach macro $sram_macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $build/views/celle_alf.v
link_design celle_alf

# Read the constraints between markers, so that their messages can be found in the log. With
# SDC=source, read the mode's own constraints instead (SDC_FUNC or SDC_SHIFT), as sign-off reads
# them: the parasitics first, then the constraints, which measure the clock arrivals through
# sign-off's procedures.
if {[info exists ::env(SDC)] && $::env(SDC) eq "source"} {
    set sdc $::env(SDC_[string toupper $mode])
    set slacks $out/block_source_${mode}_$corner.txt
    read_spef $build/views/celle_alf_$corner.spef
    set ::clock_tree_built 1
} else {
    set sdc $build/views/celle_alf_${mode}_$corner.sdc
    set slacks $out/block_${mode}_$corner.txt
}
puts "read-back: sdc begin $sdc"
read_sdc $sdc
puts "read-back: sdc end"
read_spef $build/views/celle_alf_$corner.spef

# report what the constraints leave open
puts "read-back: check_setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "read-back: check_setup end"
puts [format "read-back: worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach side {max min} {
    report_checks -path_delay $side -format end -group_path_count 3
}

# write the worst setup and hold slack of every port's paths, and of each crossing
proc slack_of {paths} {
    if {![llength $paths]} {
        return -
    }
    format %.2f [get_property [lindex $paths 0] slack]
}
set file [open $slacks w]
foreach name [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    set port [get_ports $name]
    set line $name
    foreach side {max min} {
        if {[get_property $port direction] eq "input"} {
            lappend line [slack_of [find_timing_paths -from $port -path_delay $side]]
        } else {
            lappend line [slack_of [find_timing_paths -to $port -path_delay $side]]
        }
    }
    puts $file $line
}
foreach {from to} {clk pclk pclk clk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max]
    puts $file "crossing:$from:$to [slack_of $paths] -"
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts [format "read-back: crossing %s to %s, worst slack %.2f ps, %s to %s" $from $to [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $file
puts "read-back: wrote the port and crossing slacks to $slacks"
