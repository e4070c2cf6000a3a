# Hold slack of every endpoint at the fast corner

# STAGE=clock reads the clock tree stage's database with wires estimated from placement, and
# STAGE=global the global route stage's with its routes, as their hold repairs saw them. STAGE=final
# reads the final database with the extracted parasitics that SPEF names.
set stage $::env(STAGE)
if {$stage eq "clock"} {
    source flow/corners.tcl
    read_db $build/clock/10_clock_tree.odb
    set ::clock_tree_built 1
    source flow/constraints.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {$stage eq "global"} {
    source flow/corners.tcl
    read_db $build/route/11_global_route.odb
    read_guides $build/route/11_global_route.guide
    set ::clock_tree_built 1
    source flow/constraints.tcl
    estimate_parasitics -global_routing
} elseif {$stage eq "final"} {
    set ::env(CORNER) fast
    source flow/view_libraries.tcl
    read_db $build/final/celle_alf.odb
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    source flow/constraints.tcl
} else {
    error "STAGE must be clock, global or final"
}
set_propagated_clock [all_clocks]

# Class each endpoint by the pin that it ends on.
proc endpoint_class {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_property $pin lib_pin_name]
    switch -glob -- $master {
        fakeram7_256x256 - fakeram_256x128 { return row_store }
        fakeram7_64x256 { return delay_line }
        fakeregfile_128x64 { return [expr {[string match w* $name] ? "coefficient_write" : "coefficient_read"}] }
        ICG* { return clock_gate }
    }
    if {$name eq "SI"} {
        return scan_input
    }
    return register
}

# write one line for each timed endpoint
set output $::env(OUTPUT)
set file [open $output w]
puts $file "pin\tclass\tslack_ps"
set count 0
set pins [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SI] [get_pins -hierarchical */ENA]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
}
foreach pin $pins {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack eq "INF"} continue
    puts $file [format "%s\t%s\t%.2f" [get_full_name $pin] [endpoint_class $pin] $slack]
    incr count
}
close $file
puts "hold slack: $count endpoints of the $stage stage in $output"
