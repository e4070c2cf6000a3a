# Repair and detailed placement

source flow/libraries.tcl
read_db $build/place/8_stitched.odb
source flow/constraints.tcl

# buffer the ports, then repair slew, load and fanout, which gives scan_en its buffer tree
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# legalize, then repair setup and legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# join the new cells' supply pins and check the grid reaches every cell
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# report timing from the placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/place/9_placed.odb
write_def $build/place/celle_alf.def
write_verilog $build/place/celle_alf.v
puts "repair: done"
