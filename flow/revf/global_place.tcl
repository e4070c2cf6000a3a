# Global placement of revision F

source flow/libraries.tcl
read_db $build/floorplan/6_scan.odb
source flow/constraints.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Place each half's clock gate at the top of its channel, beside the half's clock pin, as the ICGx8DC
# that the clock tree stage sizes it to. Left to placement, a gate sank 70 um down a channel whose top
# the register port's registers took, and its half's inputs lost 60 ps of hold.
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ROW_STORE_MACRO) && [$inst getOrient] eq "R0"} {
        set box [$inst getBBox]
        set low [$block findInst [string map {u_high_half u_low_half} [$inst getName]]]
        dict set channels [$inst getName] [list [[$low getBBox] xMax] [$box xMin]]
        dict set channels [$low getName] [list [[$low getBBox] xMax] [$box xMin]]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[lindex [$block getRows] 0] getSpacing]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(ROW_STORE_MACRO)} continue
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    $gate swapMaster $strong_gate
    lassign [dict get $channels [$inst getName]] channel_x0 channel_x1
    set y [expr {[$core yMax] - ([$inst getOrient] eq "MY" ? 1 : 2) * $row_height}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y && [$row_box xMin] >= $channel_x0 && [$row_box xMax] <= $channel_x1} break
    }
    set free_width [expr {[$row_box dx] - 2 * $site_width}]
    set left [expr {[$row_box xMin] + $site_width + ($free_width - [$strong_gate getWidth]) / 2 / $site_width * $site_width}]
    $gate setOrient [$row getOrient]
    $gate setLocation $left $y
    $gate setPlacementStatus LOCKED
    puts [format "global placement: %s at %.3f %.3f" [$gate getName] [expr {$left / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Keep logic out of the row store channels below their top 10 um while placing, so that the 534
# wires of each channel's pins have its lower rows and mouth to themselves. The gates stay beside
# the clock pins at the top. The blockages are soft, so legalizing may still use the rows, and they
# are removed once the cells are placed.
set blockages {}
foreach {name channel} $channels {
    if {![string match *u_low_half $name]} continue
    lassign $channel channel_x0 channel_x1
    set blockage [odb::dbBlockage_create $block $channel_x0 [[[$block findInst $name] getBBox] yMin] \
        $channel_x1 [expr {[$core yMax] - round(10.0 * $dbu)}]]
    $blockage setSoft
    lappend blockages $blockage
}
puts "global placement: [llength $blockages] channels kept clear of logic below their top 10 um"

# Place the core reset synchronizer beside the rst_n pin where a revision asks for it, because
# placement otherwise pulls it towards the registers that its output clears, far from the pin whose
# path to it is bounded to half a period.
if {[info exists reset_beside_pin]} {
    set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] != [$core xMin]} continue
        if {$nearest eq "" || abs([$row_box yMin] - $pin_y) < abs([[$nearest getBBox] yMin] - $pin_y)} {
            set nearest $row
        }
    }
    set x [expr {[$core xMin] + round(1.0 * $dbu) / $site_width * $site_width}]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match u_core_reset.* [$inst getName]]} continue
        $inst setOrient [$nearest getOrient]
        $inst setLocation $x [[$nearest getBBox] yMin]
        $inst setPlacementStatus LOCKED
        puts [format "global placement: %s at %.3f %.3f" [$inst getName] [expr {$x / double($dbu)}] \
            [expr {[[$nearest getBBox] yMin] / double($dbu)}]]
        set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
    }
}

# place at 60% local density, timing driven, and legalize so that the chains are stitched by the
# cells' own rows
global_placement -timing_driven -density 0.6
detailed_placement
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

write_db $build/place/7_global.odb
write_def $build/place/7_global.def
puts "global placement: done"
