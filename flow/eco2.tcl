# ECO 2: whole-picture gate rule on revision B, in metal alone

source flow/corners.tcl
set_thread_count 8
set eco $::env(ECO_BUILD)
read_db $build/final/celle_alf.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# note every cell's master and place, fill included
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco2: [dict size $before] cells before the change"

# Open the incremental route first, so that the router follows every edit.
global_route -start_incremental

# Index the registers by their RTL names, without the escapes and the suffix that synthesis adds.
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        set name [string map {\\ {}} [$inst getName]]
        regsub {\$_[A-Z0-9_]+$} $name {} name
        dict set registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco2: no register $name in the layout"
    }
    dict get $::registers $name
}

proc cell {name} {
    foreach inst [$::block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "eco2: no cell $name"
}

# the inverted output of a register, which is the only output of a scan flop
proc inverted {name} {
    [[register $name] findITerm QN] getNet
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [place_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the cell that drives a net, or NULL for a port or an undriven net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# List the unused spares of each kind: a gate's output is open, a flop's D is on a tie net.
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind] || $kind eq "tielo"} {
        continue
    }
    if {$kind eq "dff"} {
        set tie [driver [[$inst findITerm D] getNet]]
        set unused [expr {$tie ne "NULL" && [string match TIELO* [[$tie getMaster] getName]]}]
    } else {
        set unused [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
    }
    if {$unused} {
        dict lappend spares $kind $inst
    }
}
puts "eco2: unused spares by kind: [join [lmap {kind list} $spares {format "%s %d" $kind [llength $list]}] {, }]"

# Take the nearest unused spare of a kind, from the groups that the patterns allow.
set used {}
proc take {kind point label {groups *}} {
    set best NULL
    set best_distance 0
    foreach inst [dict get $::spares $kind] {
        regexp {^spare_([a-z]+)[0-9]+_} [$inst getName] -> group
        if {[dict exists $::used [$inst getName]] || [lsearch -exact $groups $group] < 0 && $groups ne "*"} {
            continue
        }
        set gap [distance [place_of $inst] $point]
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "eco2: no unused $kind spare in groups $groups for $label"
    }
    dict set ::used [$best getName] [list $kind $label $best_distance]
    puts [format "eco2: %-22s takes %-22s %5.1f um from its logic" $label [$best getName] $best_distance]
    return $best
}

# Move a pin to a net, clearing the marks that the spare stage set on the pin's cell and old net,
# because the database refuses to connect or disconnect a marked pin.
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

# Take a spare gate, connect its inputs, and give its output a net of its own.
proc gate {kind label point args} {
    set inst [take $kind $point $label]
    foreach {pin net} $args {
        move_pin $inst $pin $net
    }
    set output [odb::dbNet_create $::block eco2_$label]
    move_pin $inst Y $output
    return $output
}

# Walk a register's output through buffers and inverters, and list each net with its polarity
# (1 for the register's value, 0 for its complement).
proc copies {name} {
    set found {}
    set queue [list [list [inverted $name] 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net polarity
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] [list $net $polarity]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set flip [string match INV* $master]
            lappend queue [list $output [expr {$polarity ^ $flip}]]
        }
    }
    return [dict values $found]
}

# the nearest pin of a net to a point
proc reach {net point} {
    set best -1
    foreach iterm [$net getITerms] {
        set gap [distance [place_of [$iterm getInst]] $point]
        if {$best < 0 || $gap < $best} {
            set best $gap
        }
    }
    return $best
}

# A register's value or complement near a point: the nearest net of that polarity, or a spare INV
# on the nearest net of the other.
proc value_of {name polarity point label} {
    set best NULL
    set best_reach 0
    set other NULL
    set other_reach 0
    foreach item [copies $name] {
        lassign $item net sense
        set gap [reach $net $point]
        if {$sense == $polarity} {
            if {$best eq "NULL" || $gap < $best_reach} {
                set best $net
                set best_reach $gap
            }
        } elseif {$other eq "NULL" || $gap < $other_reach} {
            set other $net
            set other_reach $gap
        }
    }
    if {$best ne "NULL"} {
        puts [format "eco2: %-22s is net %s, %.1f um away" $label [$best getName] $best_reach]
        return $best
    }
    gate inv $label $point A $other
}

# Find the clock port that drives a register, through the tree's buffers, inverters and gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [driver $net]
        if {$source eq "NULL"} {
            return [$net getName]
        }
        set master [[$source getMaster] getName]
        if {[regexp {^(BUF|HB|INV|ICG)} $master]} {
            set net [[$source findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
        } else {
            return "a $master"
        }
    }
    return "a loop"
}

proc require_clock {inst clock} {
    set port [clock_port $inst]
    if {$port ne $clock} {
        error "eco2: [$inst getName] is clocked from $port, not $clock"
    }
}

# Register port: WHOLE beside each slot's CONTROL bits
puts "eco2: the port's WHOLE bits"
set port_cells {}
for {set slot 0} {$slot < 2} {incr slot} {
    lappend port_cells [register "u_port.g_geometry\[$slot\].control_value\[0\]"]
}
set port_point [centre $port_cells]

# Find each slot's write enable and its complement, which bits 0 and 1 of CONTROL share. Synthesis
# gives each bit an AO32 that loads the data when the enable (a write or the port reset) is up and
# holds the register's value otherwise.
for {set slot 0} {$slot < 2} {incr slot} {
    set found {}
    for {set bit 0} {$bit < 2} {incr bit} {
        set name "u_port.g_geometry\[$slot\].control_value\[$bit\]"
        set mux [driver [[[register $name] findITerm D] getNet]]
        if {$mux eq "NULL" || ![string match AO32* [[$mux getMaster] getName]]} {
            error "eco2: $name is not loaded through an AO32"
        }
        set hold [driver [[$mux findITerm B1] getNet]]
        if {$hold eq "NULL" || ![string match INV* [[$hold getMaster] getName]] \
                || [[$hold findITerm A] getNet] ne [inverted $name]} {
            error "eco2: the AO32 of $name does not hold the register's value on B1"
        }
        lappend found [list [[$mux findITerm A1] getNet] [[$mux findITerm B2] getNet]]
    }
    if {[lindex $found 0] ne [lindex $found 1]} {
        error "eco2: bits 0 and 1 of CONTROL $slot have different enables"
    }
    lassign [lindex $found 0] load($slot) keep($slot)
    puts "eco2: CONTROL $slot loads on net [$load($slot) getName] and holds on net [$keep($slot) getName]"
}

# Load bit 2 of the write data, cleared in the port reset, or hold the bit.
set port_ready [value_of u_port_reset.second_stage 1 $port_point port_ready]
set data [value_of "u_port.wdata_pin\[2\]" 1 $port_point write_data2]
set data_n [gate nand2 whole_data_n $port_point A $data B $port_ready]
for {set slot 0} {$slot < 2} {incr slot} {
    set flop [take dff $port_point whole_port$slot {port pclk}]
    require_clock $flop pclk
    set whole_port_n($slot) [[$flop findITerm QN] getNet]
    set next [gate aoi22 whole_port_next$slot $port_point \
        A1 $load($slot) A2 $data_n B1 $keep($slot) B2 $whole_port_n($slot)]
    move_pin $flop D $next
}

# Read bit 2 of the addressed slot's CONTROL at 0x106 or 0x10e, in the ACCESS state out of reset.
set read_register [register "u_port.csr_rdata\[2\]"]
set read_point [centre [list $read_register {*}$port_cells]]
set address_n {}
foreach bit {0 1 2 4 5 6 7 8 9} {
    dict set address_n $bit [inverted "u_port.address_pin\[$bit\]"]
}
set slot1 [value_of "u_port.address_pin\[3\]" 1 $read_point address3]
set slot0 [value_of "u_port.address_pin\[3\]" 0 $read_point address3_n]
set value [gate aoi22 whole_read_value $read_point A1 $slot1 A2 $whole_port_n(1) B1 $slot0 B2 $whole_port_n(0)]
set ones_high [gate nor2 whole_read_ones_high $read_point A [dict get $address_n 8] B [dict get $address_n 2]]
set ones_low [gate nor2 whole_read_ones_low $read_point A [dict get $address_n 1] B [inverted "u_port.state\[0\]"]]
set zeros_high [gate and4 whole_read_zeros_high $read_point \
    A [dict get $address_n 9] B [dict get $address_n 7] C [dict get $address_n 6] D [dict get $address_n 5]]
set zeros_low [gate and4 whole_read_zeros_low $read_point \
    A [dict get $address_n 4] B [dict get $address_n 0] C [inverted "u_port.state\[1\]"] D [inverted u_port.write_pin]]
set select [gate and4 whole_read_select $read_point A $ones_high B $ones_low C $zeros_high D $zeros_low]
set read [gate and3 whole_read $read_point A $select B $port_ready C $value]
set old [[$read_register findITerm D] getNet]
move_pin $read_register D [gate or2 whole_read_data $read_point A $old B $read]

# Core: copy WHOLE with the geometry. The spare flop runs on the free clock, so a multiplexer that
# the geometry clock gate's enable selects loads it instead of the gated clock.
puts "eco2: the core's copies of WHOLE"
for {set slot 0} {$slot < 2} {incr slot} {
    set clock_gate [cell "u_slots.g_slot\[$slot\].u_geometry_gate.u_cell"]
    set copy_point [place_of $clock_gate]
    set capture [[$clock_gate findITerm ENA] getNet]
    set flop [take dff $copy_point whole_copy$slot {copy record grid}]
    require_clock $flop clk
    set whole_copy_n($slot) [[$flop findITerm QN] getNet]
    set capture_n [gate inv whole_capture_n$slot $copy_point A $capture]
    set next [gate aoi22 whole_copy_next$slot $copy_point \
        A1 $capture A2 $whole_port_n($slot) B1 $capture_n B2 $whole_copy_n($slot)]
    move_pin $flop D $next
}

# Gate: keep the copy of each start, as the start's parity is kept, and block the counter rule for a
# slot whose copy is set while it holds the later picture and the other slot runs.
puts "eco2: the gate's copies and rule"
set gate_cells [list [register u_gate.gate_grant] [register u_gate.wait_low] [register u_gate.later_slot]]
set gate_point [centre $gate_cells]

# Carry each copy to the gate through a spare BUF beside it and one halfway, because a copy flop's
# output alone gave 0.57 ns of slew at the end of the 160 um wire. The halfway BUF comes from a basic
# group, which leaves the record groups to the own records. Taken from a record group at 1,250 MHz,
# it also made the router reroute 100 neighbouring nets near the gate.
for {set slot 0} {$slot < 2} {incr slot} {
    set copy_point [place_of [cell "u_slots.g_slot\[$slot\].u_geometry_gate.u_cell"]]
    set halfway [list [expr {([lindex $copy_point 0] + [lindex $gate_point 0]) / 2}] \
        [expr {([lindex $copy_point 1] + [lindex $gate_point 1]) / 2}]]
    set near [gate buf whole_copy_out$slot $copy_point A $whole_copy_n($slot)]
    set far [take buf $halfway whole_copy_far$slot grid]
    move_pin $far A $near
    set whole_copy_far($slot) [odb::dbNet_create $block eco2_whole_copy_far$slot]
    move_pin $far Y $whole_copy_far($slot)
}

# The later slot's next value arrives last, so it selects in the last gate before the registers, which
# takes the nearest AOI22.
set pass_cell [take aoi22 $gate_point whole_pass]
set reset_ok [value_of u_core_reset.second_stage 1 $gate_point core_ready]
for {set slot 0} {$slot < 2} {incr slot} {
    set flop [take dff $gate_point picture_whole$slot {copy record grid}]
    require_clock $flop clk
    set start [value_of "u_slots.g_slot\[$slot\].start_pulse" 1 $gate_point start$slot]
    set start_n [value_of "u_slots.g_slot\[$slot\].start_pulse" 0 $gate_point start${slot}_n]
    set whole($slot) [gate oai22 whole_next$slot $gate_point \
        A1 $start_n A2 $whole_copy_far($slot) B1 $start B2 [[$flop findITerm QN] getNet]]
    move_pin $flop D [gate and2 picture_whole_next$slot $gate_point A $whole($slot) B $reset_ok]
}

# Block a request for slot 1 while slot 1 is later and slot 0 runs, and one for slot 0 while slot 0
# is later and slot 1 runs, outside the wait for the request to fall.
set waiting_n [inverted u_gate.wait_low]
set request1 [value_of u_gate.request_slot 1 $gate_point request_slot]
set request0 [value_of u_gate.request_slot 0 $gate_point request_slot_n]
set running0 [value_of "u_gate.g_count\[0\].active" 1 $gate_point running0]
set running1 [value_of "u_gate.g_count\[1\].active" 1 $gate_point running1]
set block1 [gate and4 whole_block1 $gate_point A $request1 B $whole(1) C $running0 D $waiting_n]
set block0 [gate and4 whole_block0 $gate_point A $request0 B $whole(0) C $running1 D $waiting_n]

# The later slot's next value is the D of its register, which also carries the core reset. In reset
# the grant and wait registers load 0 whatever the block, so the reset term changes nothing.
set later [[[register u_gate.later_slot] findITerm D] getNet]
set later_n [gate inv later_next_n $gate_point A $later]
foreach {pin net} [list A1 $later A2 $block1 B1 $later_n B2 $block0] {
    move_pin $pass_cell $pin $net
}
set pass [odb::dbNet_create $block eco2_whole_pass]
move_pin $pass_cell Y $pass
foreach name {u_gate.gate_grant u_gate.wait_low} {
    set flop [register $name]
    set old [[$flop findITerm D] getNet]
    move_pin $flop D [gate and2 [lindex [split $name .] end]_pass $gate_point A $old B $pass]
}
puts "eco2: [dict size $used] spares used, [dict size $touched] nets touched"

# Stop here in a dry run, which lists the spares and nets for the plan.
if {[info exists ::env(ECO2_DRY_RUN)]} {
    puts "eco2: dry run, nothing written"
    exit
}

# Remove the wires of every net whose pins changed, the tie nets included, and route them again.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco2: [dict size $touched] nets to route again"
global_route -end_incremental
file mkdir $eco/final
detailed_route -output_drc $eco/final/eco2_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Count what changed: nothing may be added, removed, resized or moved.
set changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "eco2: added $name"
        incr changes
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "eco2: changed $name"
        incr changes
    }
    dict unset before $name
}
incr changes [dict size $before]
puts "eco2: $changes cells added, removed, resized or moved"
if {$changes > 0} {
    error "eco2: a metal-only change must keep every cell"
}

# Write the ECO database, DEF, netlist and routing guides.
write_guides $eco/final/celle_alf.guide
write_db $eco/final/celle_alf.odb
write_def $eco/final/celle_alf.def
write_verilog $eco/final/celle_alf.v

# List the spares used for the run record.
set listing [open $eco/final/eco2_spares.txt w]
dict for {name item} $used {
    lassign $item kind label gap
    lassign [place_of [cell $name]] x y
    puts $listing [format "%s %s %s %.3f %.3f %.1f" $name $kind $label $x $y $gap]
}
close $listing

# time the change on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final/celle_alf.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco/final/celle_alf.spef
}
foreach corner {slow fast} {
    puts "eco2: $corner corner"
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1
    report_checks -path_delay max -scenes $corner -through [get_nets eco2_*] -group_path_count 3
    report_checks -path_delay min -scenes $corner -through [get_nets eco2_*] -group_path_count 3
}
foreach name {u_gate.gate_grant u_gate.wait_low u_port.csr_rdata\[2\]} {
    set pin "[[register $name] getName]/D"
    report_checks -to [get_pins $pin] -path_delay max -scenes slow -format end
    report_checks -to [get_pins $pin] -path_delay min -scenes fast -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Fail on a slew or capacitance limit that the new wires break.
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco2: $violations slew and capacitance violations"
if {$violations > 0} {
    error "eco2: the change breaks a slew or capacitance limit"
}
puts "eco2: done"
