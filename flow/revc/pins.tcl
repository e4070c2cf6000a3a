# Pin placement in the compact outline

source flow/libraries.tcl
read_db $build/floorplan/2_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the band below the row stores, the channels between them, the free part of the east edge
# above the keep-out, and the west edge of the macros on the south edge.
set row_store [expr {[info exists ::env(ROW_STORE_MACRO)] ? $::env(ROW_STORE_MACRO) : "fakeram7_256x256"}]
set band_top [$die yMax]
set macros_west [$die xMax]
set channels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $row_store} {
        set band_top [expr {min($band_top, [$box yMin])}]
        if {[$inst getOrient] eq "MY"} {
            lappend channels [$box xMax]
        }
    } elseif {[$box yMin] == [[$block getCoreArea] yMin]} {
        set macros_west [expr {min($macros_west, [$box xMin])}]
    }
}
set keepout_top [[[lindex [$block getBlockages] 0] getBBox] yMax]
set channels [lsort -integer $channels]
set channel_width [expr {[lindex [lsort -integer [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $row_store && [$inst getOrient] eq "R0" ? [[$inst getBBox] xMin] : [$die xMax]}
}]] 0] - [lindex $channels 0]}]
set north_centres [list [expr {[lindex $channels 1] + $channel_width / 2.0}] [expr {[lindex $channels 2] + $channel_width / 2.0}]]

# A revision with other row store channels keeps these north runs where the revision that it
# replaces has them, in um, so that its abstract's pins stay the same.
if {[info exists north_runs]} {
    set north_centres [lmap centre $north_runs {expr {round($centre * $dbu)}}]
}

# Name the anchors of the runs in microns. The west and east pins stay within the band, so that no
# port wire has to cross a row store, and the north runs are centred on the channels that hold
# their registers. Pins keep 4 um from the die corners, the keep-out and the band's top.
set clearance 4.0
set to_um [expr {1.0 / $dbu}]
set anchors [dict create \
    centre        [expr {([$die yMin] + $band_top) / 2.0 * $to_um}] \
    north_corner  [expr {$band_top * $to_um - $clearance}] \
    south_corner  [expr {[$die yMin] * $to_um + $clearance}] \
    east_centre   [expr {($keepout_top + $band_top) / 2.0 * $to_um}] \
    keepout       [expr {$keepout_top * $to_um + $clearance}] \
    west_corner   [expr {[$die xMin] * $to_um + $clearance}] \
    east_corner   [expr {[$die xMax] * $to_um - $clearance}] \
    middle        [expr {([$die xMin] + [$die xMax]) / 2.0 * $to_um}] \
    channel2      [expr {[lindex $north_centres 0] * $to_um}] \
    channel3      [expr {[lindex $north_centres 1] * $to_um}] \
    macros        [expr {$macros_west * $to_um - $clearance}]]

# Put west and east pins on M4 and north and south pins on M5, each on its layer's tracks, at the
# layer's least width and long enough for its least area.
set tech [$block getTech]
set layers {west M4 east M4 north M5 south M5}
foreach {side name} $layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set width [$layer getWidth]
    set length [expr {2 * int(ceil([$layer getArea] / double($width) / 2))}]
    if {$side in {west east}} {
        set tracks($side) [lrange [$grid getGridPatternY 0] 0 2]
        set size($side) [list [expr {$length * $to_um}] [expr {$width * $to_um}]]
    } else {
        set tracks($side) [lrange [$grid getGridPatternX 0] 0 2]
        set size($side) [list [expr {$width * $to_um}] [expr {$length * $to_um}]]
    }
    set inset($side) [expr {$length / 2.0 * $to_um}]
}

# Read the runs of the pin order, revision C's unless a revision gives its own.
if {![info exists pin_order]} {
    set pin_order flow/revc/pin_order.txt
}
set runs {}
set file [open $pin_order]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] == 4} {
        lappend runs [list {*}$line {}]
    } else {
        lset runs end 4 [concat [lindex $runs end 4] [list $line]]
    }
}
close $file

# Place each run from its first anchor towards its second, snapping every position to a track.
set placed {}
foreach run $runs {
    lassign $run side from to pitch pins
    set start [dict get $anchors $from]
    set limit [dict get $anchors $to]
    set step [expr {$limit > $start ? $pitch : -$pitch}]
    if {$from in {centre east_centre}} {
        set start [expr {$start + $step / 2}]
    }

    # Centre a run that starts from a channel on that channel, so that its registers stand in the
    # channel right below their pins.
    if {[string match channel* $from]} {
        set start [expr {$start - ([llength $pins] - 1) * $step / 2.0}]
    }
    lassign $tracks($side) origin count track
    set position $start
    set first ""
    foreach pin $pins {
        if {$pin ne "-"} {
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL"} {
                error "pins: $pin in the pin order is not a port"
            }
            if {[dict exists $placed $pin]} {
                error "pins: $pin is listed twice"
            }
            set index [expr {round(($position * $dbu - $origin) / double($track))}]
            set along [expr {($origin + $index * $track) * $to_um}]
            if {($step > 0 && $along > $limit) || ($step < 0 && $along < $limit)} {
                error [format "pins: %s at %.3f um passes %s at %.3f um" $pin $along $to $limit]
            }
            switch $side {
                west  {set location [list [expr {[$die xMin] * $to_um + $inset($side)}] $along]}
                east  {set location [list [expr {[$die xMax] * $to_um - $inset($side)}] $along]}
                north {set location [list $along [expr {[$die yMax] * $to_um - $inset($side)}]]}
                south {set location [list $along [expr {[$die yMin] * $to_um + $inset($side)}]]}
            }
            place_pin -pin_name $pin -layer [dict get $layers $side] -location $location -pin_size $size($side)
            dict set placed $pin [list $side $along]
            if {$first eq ""} {
                set first $along
            }
            set last $along
        }
        set position [expr {$position + $step}]
    }
    puts [format "pins: %-5s %s to %s, %d pins from %.3f to %.3f um" $side $from $to [llength [lsearch -all -not $pins -]] $first $last]
}

# Check that every port is placed where the order put it and that no two pins on a side touch.
set failures 0
set boxes {}
foreach bterm [$block getBTerms] {
    set pin [$bterm getName]
    if {![dict exists $placed $pin]} {
        puts "pins: FAIL $pin is missing from the pin order"
        incr failures
        continue
    }
    lassign [dict get $placed $pin] side along
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set centre [expr {($side in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]) / 2.0 * $to_um}]
    if {abs($centre - $along) > 0.001} {
        puts [format "pins: FAIL %s moved from %.3f to %.3f um" $pin $along $centre]
        incr failures
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "pins: FAIL $pin lies outside the die"
        incr failures
    }
    lappend boxes [list $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spacing [expr {max([[$tech findLayer M4] getSpacing], [[$tech findLayer M5] getSpacing])}]
foreach a $boxes {
    lassign $a pin ax0 ay0 ax1 ay1
    foreach b $boxes {
        lassign $b other bx0 by0 bx1 by1
        if {$other ne $pin && $ax0 < $bx1 + $spacing && $bx0 < $ax1 + $spacing && $ay0 < $by1 + $spacing && $by0 < $ay1 + $spacing} {
            puts "pins: FAIL $pin is closer than the spacing rule to $other"
            incr failures
        }
    }
}
if {$failures} {
    error "pins: $failures failures"
}
puts "pins: [dict size $placed] pins placed in order"

write_db $build/floorplan/3_pins.odb
write_def $build/floorplan/3_pins.def
puts "pins: done"
