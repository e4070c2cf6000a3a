# Clock figures of one corner

source flow/view_libraries.tcl
read_db $build/final/celle_alf.odb
read_spef $build/views/celle_alf_$corner.spef

# time the functional mode with the trees built, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Take each register's clock arrival midway between its early and late value, as the port budgets
# do. Macros and clock gates are no sinks of the tree and are left out.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
proc is_register {cell} {
    if {[get_property $cell is_macro]} {
        return 0
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            return 0
        }
    }
    return 1
}
proc clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {![is_register $cell]} continue
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    dict values $found
}

# insertion delay and arrival spread of each clock
set lines {}
lappend lines "$corner corner, functional mode, arrivals in ps"
lappend lines ""
lappend lines [format "%-6s %9s %8s %8s %8s %8s" clock registers min max mean spread]
foreach clock {clk pclk} {
    set times [lmap pin [clock_pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]] { arrival $pin }]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set mean($clock) [mean_clock_arrival $clock]
    lappend lines [format "%-6s %9d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] $first $last \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$last - $first}]]
}
lappend lines ""
lappend lines [format "Mean arrival: clk %.1f, pclk %.1f." $mean(clk) $mean(pclk)]

# port groups of the functional constraints, by side and direction
set groups {
    "west in"   clk  in  {in0_valid in0_data* in0_sao_* in0_alf_on in0_first in1_valid in1_data* in1_sao_* in1_alf_on in1_first}
    "west out"  clk  out {in0_ready in1_ready}
    "east in"   clk  in  {out0_ready out1_ready}
    "east out"  clk  out {out0_valid out0_data* out0_band_end out0_picture_end out1_valid out1_data* out1_band_end out1_picture_end}
    "gate in"   clk  in  {gate_req gate_slot gate_parity gate_row*}
    "gate out"  clk  out {gate_grant gate_final0* gate_final1*}
    "csr in"    pclk in  {csr_req csr_write csr_addr* csr_wdata*}
    "csr out"   pclk out {csr_ack csr_rdata*}
    "scan in"   clk  in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                          scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
    "scan in"   pclk in  {scan_in[16]}
    "scan out"  clk  out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                          scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
    "scan out"  pclk out {scan_out[16]}
    "reset"     clk  in  {rst_n}
    "reset"     pclk in  {prst_n}
}

# find the registers that each group's paths start or end at, and their arrival against the mean
lappend lines ""
lappend lines [format "%-9s %-6s %9s %8s %8s   (arrival less the mean)" "ports" clock registers earliest latest]
foreach {name clock direction patterns} $groups {
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
        set pins [clock_pins [get_fanout -from $ports -endpoints_only]]
    } else {
        set pins [clock_pins [get_fanin -to $ports -startpoints_only]]
    }
    set offsets [lmap pin $pins { expr {[arrival $pin] - $mean($clock)} }]
    lappend lines [format "%-9s %-6s %9d %+8.1f %+8.1f" $name $clock [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

file mkdir $build/views/clock
set file [open $build/views/clock/$corner.txt w]
puts $file [join $lines \n]
puts $file ""
close $file
puts [join $lines \n]
