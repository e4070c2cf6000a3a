# Scan chain tracer

# take the design, its top and the outputs from the environment
set design $::env(SCAN_DESIGN)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "celle_alf"}]
set table $::env(SCAN_CHAINS)
if {![file exists $design]} {
    puts "scan_chains: FAIL, no netlist or DEF at $design"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
set macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64"}]

# read the layout views and the slow corner
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
} else {
    suppress_msg 1212
}
if {[info commands read_lef] ne ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# read a DEF and write its netlist for the simulation, or read a netlist
puts "scan_chains: reading $design"
if {[string match *.def $design]} {
    if {[info commands read_def] eq ""} {
        puts "scan_chains: FAIL, a DEF needs OpenROAD"
        exit 1
    }
    read_def $design
    write_verilog $::env(SCAN_NETLIST)
    puts "scan_chains: wrote $::env(SCAN_NETLIST)"
} else {
    read_verilog $design
    link_design $top
}

# Find the chain elements that a driving pin reaches through buffers and inverters: scan inputs of
# flops and scan output ports. Each comes with the number of inverters passed on the way.
proc next_elements {driver inversions} {
    set found {}
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        set name [get_full_name $pin]

        # skip the driver itself and every pin that does not take the signal on
        set taking [expr {[$pin is_top_level_port] ? "output" : "input"}]
        if {$name eq [get_full_name $driver] || [get_property $pin direction] ne $taking} {
            continue
        }
        if {[$pin is_top_level_port]} {
            if {[string match scan_out* $name]} {
                lappend found [list port $name $inversions]
            }
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin lib_pin_name] eq "SI"} {
            lappend found [list flop $cell $inversions]
            continue
        }
        set library_cell [get_lib_cells -of_objects $cell]
        if {$library_cell eq "NULL"} {
            continue
        }
        if {[get_property $library_cell is_buffer]} {
            set step 0
        } elseif {[get_property $library_cell is_inverter]} {
            set step 1
        } else {
            continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend found {*}[next_elements $output [expr {$inversions + $step}]]
        }
    }
    $iterator finish
    return $found
}

# count the scan flops
set scan_flops 0
foreach cell [get_cells *] {
    if {[get_pins -quiet [get_full_name $cell]/SI] ne ""} {
        incr scan_flops
    }
}
puts "scan_chains: $scan_flops scan flops"

# Walk each chain from its scan input to the scan output of the same index. Every flop inverts,
# because a mux-D flop of this kit has only an inverted output.
set out [open $table w]
set broken 0
set chained 0
set ports [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]]
foreach port $ports {
    if {![regexp {\[(\d+)\]} $port -> index]} {
        set index 0
    }
    set driver [sta::get_port_pin [get_ports $port]]
    set length 0
    set inversions 0
    set seen {}
    set problem ""
    while {$problem eq ""} {
        set elements [next_elements $driver $inversions]
        if {[llength $elements] == 0} {
            set problem "ends after $length flops"
            break
        }
        if {[llength $elements] > 1} {
            set problem "forks after $length flops"
            break
        }
        lassign [lindex $elements 0] kind element inversions
        if {$kind eq "port"} {
            if {$element ne "scan_out\[$index\]" && !($element eq "scan_out" && $index == 0)} {
                set problem "reaches $element"
            }
            break
        }
        set name [get_full_name $element]
        if {[dict exists $seen $name]} {
            set problem "loops at $name"
            break
        }
        dict set seen $name 1
        incr length
        incr inversions
        set driver [get_pins [get_full_name $element]/QN]
    }
    if {$problem ne ""} {
        puts "scan_chains: chain $index $problem"
        incr broken
        continue
    }
    incr chained $length
    puts "scan_chains: chain $index, $length flops, [expr {$inversions % 2 ? "inverted" : "not inverted"}]"
    puts $out "$index $length [expr {$inversions % 2}]"
}
close $out

# judge the chains
if {[llength $ports] == 0} {
    puts "scan_chains: FAIL, no scan inputs"
    exit 1
}
if {$broken} {
    puts "scan_chains: FAIL, $broken broken chains"
    exit 1
}
if {$chained != $scan_flops} {
    puts "scan_chains: FAIL, [expr {$scan_flops - $chained}] scan flops on no chain"
    exit 1
}
puts "scan_chains: PASS, [llength $ports] chains hold all $scan_flops scan flops"
