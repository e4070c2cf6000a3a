# Outline, rows and keep-out

source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design celle_alf
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum the cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core for 54% utilization of the area outside the keep-out. With a width of 1.5 H and a
# keep-out of (H/5)^2, that area is 1.46 H^2.
set utilization 0.54
set height [expr {sqrt(($cell_area + $macro_area) / $utilization / 1.46)}]

# Keep at least 14 um of rows between the two row-store groups, so that those rows get taps.
set row_store [[ord::get_db] findMaster fakeram7_256x256]
set row_store_height [expr {[$row_store getHeight] / double($dbu)}]
set least_height [expr {2 * $row_store_height + 14.0}]
if {$height < $least_height} {
    puts [format "floorplan: core raised from %.1f to %.1f um for the gap between row stores" $height $least_height]
    set height $least_height
}

# snap to an even number of rows and whole sites
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set rows [expr {2 * int(ceil($height / $row_height / 2))}]
set sites [expr {int(ceil(1.5 * $rows * $row_height / $site_width))}]
set margin [expr {8 * $row_height}]
initialize_floorplan -rows $rows -sites $sites -core_space $margin -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
puts [format "floorplan: core %.3f x %.3f um, %d rows, die %.3f x %.3f um" $core_width $core_height $rows \
    [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]

# The keep-out is a square of a fifth of the core height at the south-east corner. Snap it outwards
# to whole rows and sites.
set keepout_side [expr {$core_height / 5}]
set keepout_rows [expr {int(ceil($keepout_side / $row_height - 1e-6))}]
set keepout_sites [expr {int(ceil($keepout_side / $site_width - 1e-6))}]
set keepout_x1 [$core xMax]
set keepout_y0 [$core yMin]
set keepout_x0 [expr {$keepout_x1 - round($keepout_sites * $site_width * $dbu)}]
set keepout_y1 [expr {$keepout_y0 + round($keepout_rows * $row_height * $dbu)}]
set keepout_area [expr {($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0) / double($dbu * $dbu)}]
puts [format "floorplan: keep-out %.3f x %.3f um, utilization %.1f%%" [expr {($keepout_x1 - $keepout_x0) / double($dbu)}] \
    [expr {($keepout_y1 - $keepout_y0) / double($dbu)}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]]

# Block the keep-out for cells, and for wires out to the die edge.
set die [$block getDieArea]
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $keepout_x0 [$die yMin] [$die xMax] $keepout_y1
    }
}

# Drop the rows inside the keep-out and shorten those that reach into it or touch its top. The rail
# along the top edge is cut by the obstruction, so the row above the keep-out is shortened too.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $keepout_y1 || [$box xMax] <= $keepout_x0} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    set count [expr {($keepout_x0 - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$count > 0} {
        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orientation HORIZONTAL $count $spacing
    }
}

write_db $build/floorplan/1_floorplan.odb
write_def $build/floorplan/1_floorplan.def
puts "floorplan: done"
