# Mean clock arrival of one mode and corner

source flow/view_libraries.tcl
set mode $::env(MODE)
read_db $build/final/celle_alf.odb
read_spef $build/views/celle_alf_$corner.spef

# read the mode's constraints with the trees built, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]

# Write, for each clock, the mean arrival at the registers and the early and late arrival at the
# register nearest that mean, in ps. Sign-off counts every port budget from that register.
file mkdir $build/views/arrival
set file [open $build/views/arrival/${mode}_$corner.txt w]
foreach clock {clk pclk} {
    set mean [mean_clock_arrival $clock]
    set pin [lindex [at_mean_arrival $clock] end]
    with_output_to_variable report [list report_arrival $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) " $report -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "arrival: no rising arrival of $clock at [get_full_name $pin]"
    }
    puts $file [format "%s %.3f %.3f %.3f %s" $clock $mean $early $late [get_full_name $pin]]
    puts [format "arrival: %s mode, %s corner, %s mean %.3f ps, %s early %.3f late %.3f ps" \
        $mode $corner $clock $mean [get_full_name $pin] $early $late]
}

# For each port bound that ignores clock latency, write the latest early clock arrival at the
# registers that the port reaches. The view states the bound less this insertion, with latency
# counted, because a Liberty view holds the insertion inside its check arcs.
set source [open $::env(SDC_[string toupper $mode])]
set bounds [regexp -all -inline -line {^set_max_delay -ignore_clock_latency \S+ -from \[get_ports (\w+)\]$} [read $source]]
close $source
foreach {line port} $bounds {
    set insertion ""
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
        # Skip the unclocked copy of a path that a bound to named pins makes end inside the block.
        if {[get_property $path endpoint_clock] eq ""} continue
        set clock [get_name [get_property $path endpoint_clock]]
        set cell [get_cells -of_objects [get_property $path endpoint]]
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            set early [get_property $clock_pin arrival_min_rise]
            if {$insertion eq "" || $early > $insertion} {
                set insertion $early
                set at [get_full_name $clock_pin]
            }
        }
    }
    if {$insertion eq ""} {
        error "arrival: $port reaches no register"
    }
    puts $file [format "bound %s %.3f %s %s" $port $insertion $clock $at]
    puts [format "arrival: %s mode, %s corner, %s bound captured at %s, early %.3f ps" $mode $corner $port $at $insertion]
}
close $file
