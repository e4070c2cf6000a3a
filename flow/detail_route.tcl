# Detailed route and fill

source flow/corners.tcl
read_db $build/route/11_global_route.odb
set ::clock_tree_built 1
source flow/constraints.tcl

# Fill the rows with decap cells and fillers of each threshold implant before routing, so that the
# router sees the decaps' M1.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* \
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# route on the global routes' layers and report what the router leaves
detailed_route -output_drc $build/route/12_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Where the settings ask for it, route the nets at what the router leaves again.
source $::env(TIMING_SETTINGS)
if {[info exists route_fault_rounds]} {
    source flow/route_faults.tcl
    route_faults $build/route/12_route_drc.rpt $route_fault_rounds
}
if {[info exists checked_route_fault_rounds]} {
    source flow/route_faults.tcl
    route_faults $build/route/12_route_check.rpt $checked_route_fault_rounds 1
}

# Write the database and the DEF ahead of extraction, which drops the router's patches.
write_db $build/route/12_routed.odb
write_def $build/route/12_routed.def

# time on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/12_routed.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/route/12_routed.spef
}
puts "detailed route: extracted timing"
foreach corner {slow fast} {
    puts "detailed route: $corner corner"
    report_clock_skew -scenes $corner
    report_clock_latency -scenes $corner
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "detailed route: done"
