# Global placement

source flow/libraries.tcl
read_db $build/floorplan/6_scan.odb
source flow/constraints.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the row stores of each half
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
        lappend north $box
    } else {
        lappend south $box
    }
}
if {[llength $north] != 3 || [llength $south] != 3} {
    error "global placement: expected three row stores in each half, found [llength $north] and [llength $south]"
}
set north [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $north]
set south [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $south]

# Hold the gap between the row-store groups, and the last 10.8 um of each channel between row stores
# 0 and 1 before it opens into the gap, to 30% density. Left free, the placer fills the gap with
# loader and scan logic from the west, and the staging registers' wires overflow at the channels'
# mouths.
set west [[lindex $north 0] xMin]
set east [[lindex $north end] xMax]
set gap_low [tcl::mathfunc::max {*}[lmap box $south {$box yMax}]]
set gap_high [tcl::mathfunc::min {*}[lmap box $north {$box yMin}]]
set depth [expr {round(10.8 * $dbu)}]
set areas [list [list $west $gap_low $east $gap_high]]
foreach half [list $north $south] {
    set channel_west [[lindex $half 0] xMax]
    set channel_east [[lindex $half 1] xMin]
    if {$half eq $north} {
        lappend areas [list $channel_west $gap_high $channel_east [expr {$gap_high + $depth}]]
    } else {
        lappend areas [list $channel_west [expr {$gap_low - $depth}] $channel_east $gap_low]
    }
}
set blockages {}
foreach area $areas {
    set blockage [odb::dbBlockage_create $block {*}$area]
    $blockage setMaxDensity 30
    lappend blockages $blockage
    puts [format "global placement: 30%% density over %.3f %.3f %.3f %.3f um" {*}[lmap value $area {expr {$value / double($dbu)}}]]
}

# Place at 60% local density. Remove the partial blockages once the cells are placed, because
# legalization refuses the taps that stand under them, and legalize so that the chains are stitched
# by the cells' own rows.
global_placement -timing_driven -density 0.6
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
detailed_placement

write_db $build/place/7_global.odb
write_def $build/place/7_global.def
puts "global placement: done"
