# Pin placement

source flow/libraries.tcl
read_db $build/floorplan/2_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set middle [expr {[$die dy] / 2.0 / $dbu}]

# find the east strip beyond the row stores and the top of the keep-out
set strip 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set strip [expr {max($strip, [[$inst getBBox] xMax] / double($dbu))}]
    }
}
set keepout_top [expr {[[[lindex [$block getBlockages] 0] getBBox] yMax] / double($dbu)}]

# list the ports of each group
proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return $names
}

# west: picture 0 above the centre, picture 1 below it, clock and reset at the centre
set_io_pin_constraint -pin_names [ports clk rst_n] -region left:[expr {$middle - 3}]-[expr {$middle + 3}]
set_io_pin_constraint -pin_names [ports in0_*] -region left:[expr {$middle + 4}]-[expr {2 * $middle - 4}]
set_io_pin_constraint -pin_names [ports in1_*] -region left:4-[expr {$middle - 4}]

# east: results above the centre and between the centre and the keep-out
set_io_pin_constraint -pin_names [ports out0_*] -region right:[expr {$middle + 4}]-[expr {2 * $middle - 4}]
set_io_pin_constraint -pin_names [ports out1_*] -region right:[expr {$keepout_top + 2}]-[expr {$middle - 4}]

# north: register port in the west half, dependency gate in the east strip
set_io_pin_constraint -pin_names [ports csr_* pclk prst_n] -region top:4-[expr {$width / 2}]
set_io_pin_constraint -pin_names [ports gate_*] -region top:[expr {$strip + 2}]-[expr {$width - 4}]

# south: scan west of the macros
set_io_pin_constraint -pin_names [ports scan_*] -region bottom:4-[expr {$width / 4}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

write_db $build/floorplan/3_pins.odb
write_def $build/floorplan/3_pins.def
puts "pins: done"
