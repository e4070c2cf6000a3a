# Compact outline of revision F

# Twelve row store halves of 16.72 um stand side by side with six channels, each of which takes the
# pin edges of one row store's two halves. A channel needs a row for a clock gate beside the pins,
# an ICGx8DC between two tap cells, clear of the 2 um halo on either side: 6.81 um.
set half_width 16.72
set gate_row [expr {2.592 + 2 * 0.108}]
set least_width [expr {12 * $half_width + 6 * (2 * 2.0 + $gate_row)}]
puts [format "floorplan: twelve halves and six channels need %.3f um of core" $least_width]
source flow/revc/floorplan.tcl

# Keep revision C's die, so that the block drops into revision E's place.
if {[$die dx] != round(246.564 * $dbu) || [$die dy] != round(165.78 * $dbu)} {
    file delete $build/floorplan/1_floorplan.odb
    error "floorplan: the die is not revision C's 246.564 x 165.78 um"
}
