# Macro placement

source flow/libraries.tcl
read_db $build/floorplan/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Each macro has its pins on the west edge in R0. Picture 0 takes the north half and picture 1 the
# south half, mirrored about the centre line, so MX and R180 are the south's R0 and MY.
set face_west {R0 MX}
set face_east {MY R180}

# group the macros by picture, from the first level of their names
set pictures {}
set coefficient_store {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        lappend coefficient_store $inst
    } elseif {$master in {fakeram7_256x256 fakeram7_64x256}} {
        dict lappend pictures [lindex [split [$inst getName] .] 0] $inst
    }
}
if {[dict size $pictures] != 2 || [llength $coefficient_store] != 1} {
    error "macros: expected two pictures and one coefficient store, found [dict keys $pictures] and [llength $coefficient_store]"
}

# Shift a placed macro by less than a track so that its M4 pins lie on the M4 tracks, downwards in
# the north half and upwards in the south half so that it stays inside the core.
set m4 [[$block getTech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
proc place_on_tracks {inst x y orientation upwards} {
    global dbu track_origin track_step
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -orientation $orientation -exact
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
    }
    set box [$iterm getBBox]
    set off [expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step}]
    if {$off != 0} {
        set y [expr {$upwards ? $y + $track_step - $off : $y - $off}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -orientation $orientation -exact
    }
    $inst setPlacementStatus FIRM
    puts [format "macros: %-40s %-6s at %8.3f %8.3f" [$inst getName] $orientation [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Each pin edge of a row store faces a channel of at least 15 um, in whole sites, for its staging
# registers.
set site_width [[lindex [$block getRows] 0] getSpacing]
set channel [expr {int(ceil(15.0 * $dbu / $site_width)) * $site_width}]
set keepout [[lindex [$block getBlockages] 0] getBBox]

set picture 0
foreach name [lsort [dict keys $pictures]] {
    set row_stores {}
    set delay_line {}
    foreach inst [dict get $pictures $name] {
        if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
            lappend row_stores $inst
        } else {
            lappend delay_line $inst
        }
    }
    if {[llength $row_stores] != 3 || [llength $delay_line] != 1} {
        error "macros: $name holds [llength $row_stores] row stores and [llength $delay_line] delay lines"
    }
    lassign $row_stores store_a store_b store_c
    set width [[$store_a getMaster] getWidth]
    set height [[$store_a getMaster] getHeight]
    set line_height [[$delay_line getMaster] getHeight]

    # Put the row stores east of centre, clear of the keep-out and its channel: store_c faces east,
    # store_b backs onto it and faces store_a across a channel, and store_a faces the delay line.
    set x_c [expr {[$keepout xMin] - $channel - $width}]
    set x_b [expr {$x_c - $width}]
    set x_a [expr {$x_b - $channel - $width}]
    set x_line [expr {$x_a - $channel - [[$delay_line getMaster] getWidth]}]

    # flush with the north edge for picture 0, the south edge for picture 1
    if {$picture == 0} {
        set y_store [expr {[$core yMax] - $height}]
        set y_line [expr {[$core yMax] - $line_height}]
    } else {
        set y_store [$core yMin]
        set y_line [$core yMin]
    }
    set west [lindex $face_west $picture]
    set east [lindex $face_east $picture]
    foreach {inst x y orientation} [list $store_a $x_a $y_store $west $store_b $x_b $y_store $west \
                                        $store_c $x_c $y_store $east $delay_line $x_line $y_line $west] {
        place_on_tracks $inst $x $y $orientation $picture
    }
    set line_west($picture) $x_line
    incr picture
}

# Put the coefficient store on the centre line at the west edge of the delay lines, facing the
# loaders to the west.
set store [lindex $coefficient_store 0]
set x [expr {min($line_west(0), $line_west(1))}]
set y [expr {([$core yMin] + [$core yMax] - [[$store getMaster] getHeight]) / 2}]
place_on_tracks $store $x $y R0 0

write_db $build/floorplan/2_macros.odb
write_def $build/floorplan/2_macros.def
puts "macros: done"
