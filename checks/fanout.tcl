# Register fan-out check

# Registers matching these names are held to the limit: the lanes and their window, the loader's
# coefficient, region and set registers, the scan's advance, and the slot pipeline that carries the
# valid bits and set tags to the lanes. Every pattern must match a register. A register that
# reaches a clock gate's enable is held to the limit too, wherever it lies.
set checked_registers {
    u_picture*.lanes*.u_lane.*
    u_picture*.u_window.*
    u_picture*.u_loader.*
    u_picture*.u_scan.*
    u_picture*.u_slot.*
    u_picture*.valid*
    u_picture*.flags*
    u_picture*.slot_s*
}
set gate_enables {ICG*/ENA}
set load_limit 24

# take the netlist and its top from the environment
set netlist $::env(NETLIST)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "celle_alf"}]
if {![file exists $netlist]} {
    puts "fanout: FAIL, no netlist or DEF at $netlist"
    exit 1
}

# read the slow corner and the macros
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
} else {
    suppress_msg 1212
}
set platform $::env(FLOW_HOME)/platforms/asap7
set macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64"}]
puts "fanout: reading libraries"
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# read the layout views where OpenROAD links against them
if {[info commands read_lef] ne ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

# read a placed DEF, or read and link the netlist
puts "fanout: reading $netlist"
if {[string match *.def $netlist]} {
    if {[info commands read_def] eq ""} {
        puts "fanout: FAIL, a DEF needs OpenROAD"
        exit 1
    }
    read_def $netlist
} else {
    read_verilog $netlist
    link_design $top
}

# Fail on a cell that no library holds, since its pins would go uncounted. Fill, tap and decap
# cells have no signal pins and no timing view.
set cells [get_cells *]
set unknown 0
foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[get_lib_cells -quiet -of_objects $cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        if {$unknown < 10} {
            puts "fanout: no library cell for [get_full_name $cell] ($master)"
        }
        incr unknown
    }
}
if {$unknown} {
    puts "fanout: FAIL, $unknown cells have no library cell"
    exit 1
}
puts "fanout: linked $top, [llength $cells] cells"

# Collect the cells that a net reaches, looking through buffers and inverters so that a repeater
# tree built by synthesis or placement hides no load. A cell that reads both the value and its
# complement is one load, and an output port is one load.
proc leaf_loads {net} {
    set leaves {}
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        dict set leaves [get_full_name $port] 1
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set library_cell [get_lib_cells -of_objects $cell]
        if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} {
                    set leaves [dict merge $leaves [leaf_loads $next]]
                }
            }
        } else {
            dict set leaves [get_full_name $cell] 1
        }
    }
    return $leaves
}

# Match a register's path, with either separator, against the checked names.
proc checked_pattern {name} {
    global checked_registers
    set path [string map {/ .} $name]
    foreach pattern $checked_registers {
        if {[string match $pattern $path]} {
            return $pattern
        }
    }
    return ""
}

# Tell whether a net reaches a clock gate's enable through repeaters alone.
proc drives_gate_enable {net} {
    global gate_enables
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set cell_pin [get_property $cell ref_name]/[get_property $pin lib_pin_name]
        foreach pattern $gate_enables {
            if {[string match $pattern $cell_pin]} {
                return 1
            }
        }
        set library_cell [get_lib_cells -of_objects $cell]
        if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && [drives_gate_enable $next]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# count the loads of every checked register
set registers [all_registers -cells -edge_triggered]
puts "fanout: [llength $registers] registers in the netlist"
set by_name 0
set by_enable 0
set matched {}
set results {}
foreach register $registers {
    set name [get_full_name $register]
    set outputs {}
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend outputs $net
        }
    }
    set pattern [checked_pattern $name]
    if {$pattern ne ""} {
        incr by_name
        dict incr matched $pattern
    } else {
        set reaches 0
        foreach net $outputs {
            if {[drives_gate_enable $net]} {
                set reaches 1
            }
        }
        if {!$reaches} continue
        incr by_enable
    }

    # Take the larger of the pins on the output nets and the cells reached through repeaters.
    set direct 0
    set leaves {}
    foreach net $outputs {
        incr direct [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr direct [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        set leaves [dict merge $leaves [leaf_loads $net]]
    }
    set loads [expr {max($direct, [dict size $leaves])}]
    lappend results [list $loads $direct [dict size $leaves] $name]
}
puts "fanout: checked [llength $results] registers, $by_name by name and $by_enable by clock-gate enable"

# Fail on a pattern that finds nothing, since a renamed instance would leave the check.
set missing 0
foreach pattern $checked_registers {
    if {![dict exists $matched $pattern]} {
        puts "fanout: no register matches $pattern"
        incr missing
    }
}
if {$missing} {
    puts "fanout: FAIL, $missing name patterns match no register"
    exit 1
}

# print the worst ten
set results [lsort -integer -decreasing -index 0 $results]
puts "fanout: worst ten"
puts [format "  %5s %6s %6s  %s" loads pins cells register]
foreach result [lrange $results 0 9] {
    lassign $result loads direct reached name
    puts [format "  %5d %6d %6d  %s" $loads $direct $reached $name]
}

# judge against the limit
set over 0
foreach result $results {
    if {[lindex $result 0] > $load_limit} {
        incr over
    }
}
set worst [lindex $results 0 0]
if {$over} {
    puts "fanout: FAIL, $over over $load_limit loads, worst $worst"
    exit 1
}
puts "fanout: PASS, worst $worst loads, limit $load_limit"
