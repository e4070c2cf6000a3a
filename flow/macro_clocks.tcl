# Macro clock figures of one corner

source flow/view_libraries.tcl
read_db $build/final/celle_alf.odb
read_spef $build/views/celle_alf_$corner.spef

# time the functional mode with the trees built, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# list each SRAM clock pin's arrival against its clock's mean register arrival
set lines {}
lappend lines "$corner corner, functional mode, SRAM clock arrivals in ps"
lappend lines ""
lappend lines [format "%-46s %-5s %-5s %8s %8s" "SRAM" pin clock arrival "less mean"]
set offsets {}
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
            lappend macro_clock_pins $pin
        }
    }
}
foreach pin $macro_clock_pins {
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set offset [expr {$arrival - [mean_clock_arrival $clock]}]
    lappend offsets $offset
    lappend lines [format "%-46s %-5s %-5s %8.1f %+8.1f" [get_full_name [get_cells -of_objects $pin]] \
        [get_property $pin lib_pin_name] $clock $arrival $offset]
}
lappend lines ""
lappend lines [format "Spread of the SRAM clocks against their means: %+.1f to %+.1f ps." \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# count the hold buffers that repair added
set hold_buffers [llength [get_cells -quiet hold*]]
lappend lines "Hold buffers: $hold_buffers."

file mkdir $build/views/clock
set file [open $build/views/clock/macros_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
