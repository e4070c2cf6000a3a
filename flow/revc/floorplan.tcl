# Compact outline, rows and keep-out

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

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set margin [expr {8 * $row_height}]

# Take the smallest even number of rows whose 3:2 core holds the six row stores side by side with
# three channels of at least 14 um, each of which takes two pin edges. The die must stay within the
# outline's area. A revision with other row stores gives its own least width.
if {![info exists least_width]} {
    set row_store [[ord::get_db] findMaster fakeram7_256x256]
    set least_width [expr {6 * [$row_store getWidth] / double($dbu) + 3 * 14.0}]
}
set rows [expr {2 * int(ceil($least_width / 1.5 / $row_height / 2))}]
while {[expr {int(ceil(1.5 * $rows * $row_height / $site_width)) * $site_width}] < $least_width} {
    incr rows 2
}
set sites [expr {int(ceil(1.5 * $rows * $row_height / $site_width))}]
initialize_floorplan -rows $rows -sites $sites -core_space $margin -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die_area [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]
puts [format "floorplan: core %.3f x %.3f um, %d rows, die %.3f x %.3f um, %.1f um2" $core_width $core_height $rows \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_area]
if {$die_area > 41577.0} {
    error "floorplan: the die exceeds the outline's 41,577 um2"
}

# The monitor does not shrink with the block, so the keep-out keeps its released size of 676 sites
# by 136 rows (36.504 x 36.72 um) at the south-east corner, more than a fifth of this core's height.
set keepout_x1 [$core xMax]
set keepout_y0 [$core yMin]
set keepout_x0 [expr {$keepout_x1 - round(676 * $site_width * $dbu)}]
set keepout_y1 [expr {$keepout_y0 + round(136 * $row_height * $dbu)}]
set keepout_area [expr {($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0) / double($dbu * $dbu)}]
puts [format "floorplan: keep-out %.3f x %.3f um, utilization %.1f%%" [expr {($keepout_x1 - $keepout_x0) / double($dbu)}] \
    [expr {($keepout_y1 - $keepout_y0) / double($dbu)}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]]

# Block the keep-out for cells, and for wires out to the die edge.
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
