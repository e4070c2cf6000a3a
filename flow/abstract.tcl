# Abstract

source flow/libraries.tcl
read_db $build/final/celle_alf.odb
set block [ord::get_db_block]

# Remove the keep-out's obstructions before the abstract is written. They keep the block's own router
# out of the keep-out, while the chip may place its monitor there and route on any layer.
set keepout [[lindex [$block getBlockages] 0] getBBox]
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= [$keepout xMin] && [$box yMax] <= [$keepout yMax]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "abstract: removed $removed keep-out obstructions"

write_abstract_lef $build/views/celle_alf.lef
puts "abstract: done"
