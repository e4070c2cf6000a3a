# Timing view and parasitics of one corner

source flow/view_libraries.tcl
read_db $build/final/celle_alf.odb

# time the functional mode as the chip sees it, with the clock trees built
set ::clock_tree_built 1
read_sdc $build/views/model.sdc

# Extract the routed wires and write them for this corner. The kit's extraction rules hold a single
# corner, so the files of the three corners hold the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/celle_alf_$corner.spef
read_spef $build/views/celle_alf_$corner.spef

# report the slack that the model carries, then write it
report_worst_slack -max
report_worst_slack -min
file mkdir $build/views/raw
write_timing_model -library_name celle_alf_$corner $build/views/raw/celle_alf_$corner.lib
puts "timing view: wrote $build/views/raw/celle_alf_$corner.lib"
