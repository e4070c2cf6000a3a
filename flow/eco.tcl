# Timing ECO on the routed layout

source flow/corners.tcl
read_db $build/route/12_routed.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set block [ord::get_db_block]

# Extract the routed wires and time them at both corners.
proc extract_and_read {spef} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
extract_and_read $build/final/routed.spef

# margins of the configuration
source $::env(TIMING_SETTINGS)
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d slew and %d load violations" $setup $hold $slews $loads]

# Run every step of the repair even when the routed layout needs none, so that the stage always takes
# the path of a real ECO. The repairs then change nothing and no net is routed again.

# note every cell's master and place before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the extracted wires, with the fillers out of the way.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Lock the cells that kept their master and place, so that legalizing moves only new and
# resized cells.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Remove the wires of every net whose pins changed or moved, so that they are routed anew.
set changed {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
}
puts "eco: $added cells added, [dict size $changed] nets to route again"
global_route -end_incremental

# fill the rows again and route the changed nets
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* \
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
detailed_route -output_drc $build/final/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {[info exists route_fault_rounds]} {
    source flow/route_faults.tcl
    route_faults $build/final/eco_drc.rpt $route_fault_rounds
}
if {[info exists checked_route_fault_rounds]} {
    source flow/route_faults.tcl
    route_faults $build/final/eco_check.rpt $checked_route_fault_rounds 1
}

# Write the final database, DEF and netlist ahead of extraction, which drops the router's patches.
write_db $build/final/celle_alf.odb
write_def $build/final/celle_alf.def
write_verilog $build/final/celle_alf.v

# report timing on the final wires
extract_and_read $build/final/celle_alf.spef
foreach corner {slow fast} {
    puts "eco: $corner corner"
    report_clock_skew -scenes $corner
    report_clock_latency -scenes $corner
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco: done"
