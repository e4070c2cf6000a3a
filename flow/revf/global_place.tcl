# Global placement of revision F

source flow/libraries.tcl
read_db $build/floorplan/6_scan.odb
source flow/constraints.tcl

# place at 60% local density, timing driven, and legalize so that the chains are stitched by the
# cells' own rows
global_placement -timing_driven -density 0.6
detailed_placement

write_db $build/place/7_global.odb
write_def $build/place/7_global.def
puts "global placement: done"
