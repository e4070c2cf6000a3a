# ECO 1: filter bypass on the routed 1.1 layout

source flow/corners.tcl
set_thread_count 7
set eco $::env(ECO_BUILD)
read_db $build/final/celle_alf.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take the fill out and start global routing from the routed layout, so that the router follows
# every edit below.
remove_fillers
global_route -start_incremental

# note every cell's master and place before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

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
        error "eco1: no register $name in the layout"
    }
    dict get $::registers $name
}

# the inverted output of a register, which is the only output of a scan flop
proc inverted {name} {
    [[register $name] findITerm QN] getNet
}

set added {}
proc add_cell {master name args} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco1: could not add $name"
    }
    lappend ::added $inst
    foreach {pin net} $args {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# Add a gate and the new net that its output drives.
proc gate {master name args} {
    set net [odb::dbNet_create $::block eco1_${name}_out]
    add_cell $master eco1_$name {*}$args Y $net
    return $net
}

# Put a two-input gate in front of a pin: the pin's old net and the signal go in.
proc gate_pin {inst pin master name signal} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [gate $master $name A $old B $signal]
    $iterm connect $net
}

# Add a scan flop under the name that synthesis gives the register, with its inverted output.
proc add_register {name suffix clock} {
    set output [odb::dbNet_create $::block "eco1_[string map {. _ [ _ ] {}} $name]_n"]
    set inst [add_cell SDFHx1_ASAP7_75t_R [string map {[ \\[ ] \\]} $name]$suffix CLK $clock QN $output]
    dict set ::registers $name $inst
    return $inst
}

# Register port: CONTROL at index 6 of each slot's page
puts "eco1: adding the port registers and their decode"
set reset_n [inverted u_port_reset.second_stage]
for {set bit 0} {$bit < 10} {incr bit} {
    set address($bit) [inverted "u_port.address_pin\[$bit\]"]
}
set write_n [inverted u_port.write_pin]
set state0_n [inverted "u_port.state\[0\]"]
set state1_n [inverted "u_port.state\[1\]"]

# select: ACCESS state, out of reset, address 0x106 or 0x10e
set port_ready [gate INVx1_ASAP7_75t_R port_ready A $reset_n]
set high_ones [gate NOR2x1_ASAP7_75t_R high_ones A $address(8) B $address(2)]
set low_ones [gate NOR2x1_ASAP7_75t_R low_ones A $address(1) B $state0_n]
set high_zeros [gate AND4x1_ASAP7_75t_R high_zeros A $address(9) B $address(7) C $address(6) D $address(5)]
set low_zeros [gate AND4x1_ASAP7_75t_R low_zeros A $address(4) B $address(0) C $state1_n D $port_ready]
set select [gate AND4x1_ASAP7_75t_R select A $high_ones B $low_ones C $high_zeros D $low_zeros]
set write [gate INVx1_ASAP7_75t_R write A $write_n]
set slot1 [gate INVx1_ASAP7_75t_R slot1 A $address(3)]
set match(0) $address(3)
set match(1) $slot1
for {set bit 0} {$bit < 2} {incr bit} {
    set data($bit) [gate INVx1_ASAP7_75t_R data$bit A [inverted "u_port.wdata_pin\[$bit\]"]]
}

# Load each bit on a write to an idle slot, else hold it, and clear it in reset.
set port_clock [[[register u_port.error_write] findITerm CLK] getNet]
for {set slot 0} {$slot < 2} {incr slot} {
    set idle($slot) [gate AND3x1_ASAP7_75t_R idle$slot \
        A [inverted "u_port.g_request\[$slot\].request"] \
        B [inverted "u_port.g_view\[$slot\].u_ack_sync.second_stage"] \
        C [inverted "u_port.g_view\[$slot\].u_busy_sync.second_stage"]]
    set load [gate AND4x1_ASAP7_75t_R load$slot A $select B $write C $match($slot) D $idle($slot)]
    set keep [gate INVx1_ASAP7_75t_R keep$slot A $load]
    for {set bit 0} {$bit < 2} {incr bit} {
        set name "u_port.g_geometry\[$slot\].control_value\[$bit\]"
        set flop [add_register $name {$_DFFE_PP_} $port_clock]
        set value_n($slot,$bit) [[$flop findITerm QN] getNet]
        set hold [gate NOR2x1_ASAP7_75t_R hold${slot}_$bit A $reset_n B $value_n($slot,$bit)]
        set next [gate AO22x1_ASAP7_75t_R next${slot}_$bit A1 $load A2 $data($bit) B1 $keep B2 $hold]
        [$flop findITerm D] connect $next
    }
}

# Refuse a write to a busy slot with ERR_WRITE.
set addressed_idle [gate AO22x1_ASAP7_75t_R addressed_idle A1 $address(3) A2 $idle(0) B1 $slot1 B2 $idle(1)]
set addressed_busy [gate INVx1_ASAP7_75t_R addressed_busy A $addressed_idle]
set refused [gate AND3x1_ASAP7_75t_R refused A $select B $write C $addressed_busy]
gate_pin [register u_port.error_write] D OR2x2_ASAP7_75t_R error_write $refused

# Read the addressed slot's bits.
for {set bit 0} {$bit < 2} {incr bit} {
    set value [gate AOI22x1_ASAP7_75t_R value$bit A1 $slot1 A2 $value_n(1,$bit) B1 $address(3) B2 $value_n(0,$bit)]
    set read [gate AND3x1_ASAP7_75t_R read$bit A $select B $write_n C $value]
    gate_pin [register "u_port.csr_rdata\[$bit\]"] D OR2x2_ASAP7_75t_R rdata$bit $read
}

# Core: copy CONTROL with the geometry, and clear the mode and ALF enable of the own CTU records.
puts "eco1: adding the core copies and the record gates"
for {set slot 0} {$slot < 2} {incr slot} {
    set geometry_clock [[[register "u_slots.g_slot\[$slot\].width_copy\[0\]"] findITerm CLK] getNet]
    for {set bit 0} {$bit < 2} {incr bit} {
        set flop [add_register "u_slots.g_slot\[$slot\].control_copy\[$bit\]" {$_DFF_P_} $geometry_clock]
        set request [gate INVx1_ASAP7_75t_R request${slot}_$bit A $value_n($slot,$bit)]
        [$flop findITerm D] connect $request
        set enable($bit) [[$flop findITerm QN] getNet]
    }

    # mode bits 0 to 2 in the first group of each own record, the ALF enable as bit 32 in the second
    foreach entry {1 3} {
        set record "u_picture$slot.u_loader.entries\[$entry\].own.u_record"
        foreach {group index bit} {0 0 0 0 1 0 0 2 0 1 15 1} {
            gate_pin [register "$record.groups\[$group\].stored\[$index\]"] D AND2x2_ASAP7_75t_R \
                bypass${slot}_${entry}_$group$index $enable($bit)
        }
    }
}
puts "eco1: [llength $added] cells added"

# Place each new cell at the centre of the cells that it connects, new cells taking the place found in
# the pass before.
proc centre {inst places} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} {
                continue
            }
            if {[dict exists $places $peer]} {
                lassign [dict get $places $peer] x y
            } elseif {[dict exists $::before [$peer getName]]} {
                lassign [$peer getLocation] x y
            } else {
                continue
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set places {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set place [centre $inst $places]
        if {$place ne ""} {
            dict set places $inst $place
        }
    }
}
foreach inst $added {
    $inst setLocation {*}[dict get $places $inst]
    $inst setPlacementStatus PLACED
}

# Stitch each new register into the chain of its clock, after the nearest flop of its unit that has
# a successor, so that the chains keep their scan ports.
proc successor {flop} {
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    return NULL
}

proc stitch {flop unit} {
    lassign [$flop getLocation] x y
    set best NULL
    set best_distance 0
    dict for {name inst} $::registers {
        if {$inst eq $flop || ![string match $unit* $name] || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[successor $inst] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set next [successor $best]
    $next disconnect
    $next connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect [[$best findITerm QN] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    puts "eco1: [$flop getName] follows [$best getName] in its chain"
}

for {set slot 0} {$slot < 2} {incr slot} {
    for {set bit 0} {$bit < 2} {incr bit} {
        stitch [register "u_port.g_geometry\[$slot\].control_value\[$bit\]"] u_port.
        stitch [register "u_slots.g_slot\[$slot\].control_copy\[$bit\]"] u_slots.
    }
}
global_connect

# Legalize, route and fill one round of changes: cells that kept their master and place are locked,
# and every net with a new, changed or moved cell on it loses its wires and is routed again.
set rerouted {}
proc route_changes {round} {
    global block before rerouted build eco
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted $name 1
    }
    puts "eco1: round $round routes [dict size $changed] nets again"
    global_route -end_incremental

    filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
        DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement
    detailed_route -output_drc $eco/final/eco1_drc_$round.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

proc extract_and_read {spef} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# round 1: the new logic
file mkdir $eco/final
route_changes 1
extract_and_read $eco/final/celle_alf.spef

# Margins in ps, as in the timing ECO of the frozen flow
set setup_margin 5
set hold_margin 10
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco1: after round 1, setup %.1f ps, hold %.1f ps" $setup $hold]

# Round 2, only where the new logic misses a margin: repair the touched nets alone, with every other
# cell and net held.
if {$setup < $setup_margin || $hold < $hold_margin} {
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $rerouted [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    route_changes 2
    extract_and_read $eco/final/celle_alf.spef
}

# Write the ECO database, DEF, netlist and routing guides.
write_guides $eco/final/celle_alf.guide
write_db $eco/final/celle_alf.odb
write_def $eco/final/celle_alf.def
write_verilog $eco/final/celle_alf.v

# List the added cells for the run record.
set total 0.0
set listing [open $eco/final/eco1_cells.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $before [$inst getName]] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] \
            || [string match FILLER* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set total [expr {$total + $area}]
    lassign [$inst getLocation] x y
    puts $listing [format "%s %s %.3f %.3f %.4f" [$inst getName] [$master getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] $area]
}
close $listing
puts [format "eco1: added cells cover %.3f um2, %d nets routed again" $total [dict size $rerouted]]

# report timing on the final wires, and the worst paths through the new cells
foreach corner {slow fast} {
    puts "eco1: $corner corner"
    report_clock_skew -scenes $corner
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1
    report_checks -path_delay max -scenes $corner -through [get_pins eco1_*/Y] -group_path_count 3
    report_checks -path_delay min -scenes $corner -through [get_pins eco1_*/Y] -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco1: done"
