# Repair and detailed placement

source flow/libraries.tcl
read_db $build/place/8_stitched.odb
source flow/constraints.tcl

# buffer the ports
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Keep each port's buffer and its wire to the port. Setup repair otherwise takes a port's buffer out
# or swaps it for a delay cell where it rebuilds the logic behind it.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
        $net setDoNotTouch 1
        $buffer setDoNotTouch 1
        incr kept
    }
}
puts "repair: $kept port buffers kept"

# repair slew, load and fanout, which gives scan_en its buffer tree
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
