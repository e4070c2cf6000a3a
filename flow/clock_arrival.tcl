# Mean clock arrival of one mode and corner

source flow/view_libraries.tcl
set mode $::env(MODE)
read_db $build/final/celle_alf.odb
read_spef $build/views/celle_alf_$corner.spef

# read the mode's constraints with the trees built, as sign-off does
set ::clock_tree_built 1
read_sdc constraints/celle_alf_$mode.sdc
set_propagated_clock [all_clocks]

# write the mean arrival at the registers of each clock, in ps
file mkdir $build/views/arrival
set file [open $build/views/arrival/${mode}_$corner.txt w]
foreach clock {clk pclk} {
    set mean [mean_clock_arrival $clock]
    puts $file [format "%s %.3f" $clock $mean]
    puts [format "arrival: %s mode, %s corner, %s %.3f ps" $mode $corner $clock $mean]
}
close $file
