# Metal-only trial on revision B

source flow/corners.tcl
read_db $build/final/celle_alf.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set block [ord::get_db_block]
set out $::env(TRIAL_OUT)
file mkdir $out

# note every cell's master and place, fill included
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "trial: [dict size $before] cells before the change"

# Open the incremental route first, so that the router follows every edit.
global_route -start_incremental

proc cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "trial: no cell $name"
    }
    return $inst
}

# Move a pin to a net, clearing the marks that the spare stage set on the pin's old net and cell.
set touched {}
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

# Put a spare buffer in front of a register's D pin: a change of wiring with no change of function.
proc buffer_in_front {spare register} {
    set d [[cell $register] findITerm D]
    set net [$d getNet]
    set output [odb::dbNet_create $::block ${spare}_out]
    move_pin [cell $spare] A $net
    move_pin [cell $spare] Y $output
    move_pin [cell $register] D $output
    puts "trial: $spare in front of $register/D"
}

# the port group: a buffer, and two inverters in series, in front of two port registers
buffer_in_front spare_port0_buf_0 {u_port.error_write$_DFFE_PP_}
set d [[cell {u_port.csr_rdata[0]$_DFFE_PP_}] findITerm D]
set net [$d getNet]
set middle [odb::dbNet_create $block spare_port0_inv_0_out]
set last [odb::dbNet_create $block spare_port0_inv_1_out]
move_pin [cell spare_port0_inv_0] A $net
move_pin [cell spare_port0_inv_0] Y $middle
move_pin [cell spare_port0_inv_1] A $middle
move_pin [cell spare_port0_inv_1] Y $last
move_pin [cell {u_port.csr_rdata[0]$_DFFE_PP_}] D $last
puts "trial: spare_port0_inv_0 and spare_port0_inv_1 in front of u_port.csr_rdata\[0\]/D"

# a spare flop on pclk taking a port register's output as D, its QN still on the chain
move_pin [cell spare_port0_dff_0] D [[[cell {u_port.error_write$_DFFE_PP_}] findITerm QN] getNet]
puts "trial: spare_port0_dff_0 takes D from u_port.error_write"

# the nearest grid group's NAND2 reading two lane registers, its output left open
set grids {}
set sources {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_grid*_nand2_0 $name]} {
        lappend grids $name
    } elseif {[string match {u_picture0.lanes?0?.u_lane.u_alf.group_s7*} [string map {\\ {}} $name]]} {
        lappend sources $name
    }
}
set sources [lrange [lsort -dictionary $sources] 0 1]
lassign [[cell [lindex $sources 0]] getLocation] x y
set grid [lindex [lsort -real -index 1 [lmap name $grids {
    lassign [[cell $name] getLocation] grid_x grid_y
    list $name [expr {abs($grid_x - $x) + abs($grid_y - $y)}]
}]] 0 0]
move_pin [cell $grid] A [[[cell [lindex $sources 0]] findITerm QN] getNet]
move_pin [cell $grid] B [[[cell [lindex $sources 1]] findITerm QN] getNet]
puts "trial: $grid reads [join $sources { and }]"

# Remove the wires of every net whose pins changed, the tie nets included, and route them again.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "trial: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $out/trial_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Count what moved: nothing may be added, removed, resized or moved.
set changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "trial: added $name"
        incr changes
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "trial: changed $name"
        incr changes
    }
    dict unset before $name
}
incr changes [dict size $before]
puts "trial: $changes cells added, removed, resized or moved"

write_db $out/celle_alf.odb
write_def $out/celle_alf.def
write_verilog $out/celle_alf.v

# time the change on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/celle_alf.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/celle_alf.spef
}
foreach pin [list {u_port.error_write$_DFFE_PP_/D} {u_port.csr_rdata[0]$_DFFE_PP_/D}] {
    report_checks -to [get_pins $pin] -path_delay max -scenes slow -format end
    report_checks -to [get_pins $pin] -path_delay min -scenes fast -format end
}
report_worst_slack -max
report_worst_slack -min
puts "trial: done"
