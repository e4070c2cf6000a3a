# Input slacks of the block or of its timing view

source flow/view_libraries.tcl
set side $::env(SIDE)

# Read the block as sign-off reads it, or the raw timing view under a top with the corner's
# functional view SDC, as the chip will read it.
if {$side eq "block"} {
    read_db $build/final/celle_alf.odb
    read_spef $build/views/celle_alf_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    read_spef $build/views/celle_alf_$corner.spef
} else {
    read_lef $build/views/celle_alf.lef
    read_liberty $build/views/raw/celle_alf_$corner.lib
    set file [open $build/views/celle_alf.v]
    set header [read $file 20000]
    close $file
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

# write the worst setup and hold slack of every input's paths, in ps
proc slack_of {port side} {
    set paths [find_timing_paths -from $port -path_delay $side]
    if {![llength $paths]} {
        return -
    }
    format %.3f [get_property [lindex $paths 0] slack]
}
set target $build/views/raw/${side}_$corner.txt
set file [open $target w]
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk pclk}} continue
    puts $file "[get_full_name $port] [slack_of $port max] [slack_of $port min]"
}
close $file
puts "view margin: wrote the input slacks of the $side to $target"
