# Macro placement of revision F

source flow/libraries.tcl
read_db $build/floorplan/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]

# find the halves of each row store, the delay lines and the coefficient store
set halves {}
set delay_lines {}
set coefficient_store {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    set picture [lindex [split [$inst getName] .] 0]
    switch $master {
        fakeram_256x128 {
            if {![regexp {^(.*)\.u_(low|high)_half$} [$inst getName] -> store half]} {
                error "macros: [$inst getName] is not a row store half"
            }
            dict set halves $picture $store $half $inst
        }
        fakeram7_64x256    {dict set delay_lines $picture $inst}
        fakeregfile_128x64 {lappend coefficient_store $inst}
    }
}
set pictures [lsort [dict keys $halves]]
if {[llength $pictures] != 2 || [llength $coefficient_store] != 1 || [dict size $delay_lines] != 2} {
    error "macros: expected two pictures with a delay line each and one coefficient store"
}
foreach picture $pictures {
    if {[dict size [dict get $halves $picture]] != 3} {
        error "macros: $picture has [dict size [dict get $halves $picture]] row stores, not three"
    }
    dict for {store pair} [dict get $halves $picture] {
        if {[dict size $pair] != 2} {
            error "macros: $store has [dict size $pair] halves, not two"
        }
    }
}

# Shift a placed macro by less than a track so that its M4 pins lie on the M4 tracks, downwards
# where it is flush with the north edge and upwards otherwise, so that it stays inside the core.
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
    puts [format "macros: %-44s %-6s at %8.3f %8.3f" [$inst getName] $orientation [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The twelve halves stand in one row flush with the north edge, picture 0's row stores in the west
# half and picture 1's in the east half. Each row store's low half (MY) and high half (R0) face one
# channel, so that its address, enables and clock stay in that channel, and the halves of
# neighbouring row stores stand back to back. The six channels share what the row leaves of the width.
set half_width [[[dict get $halves [lindex $pictures 0] [lindex [dict keys [dict get $halves [lindex $pictures 0]]] 0] low] getMaster] getWidth]
set half_height [[[dict get $halves [lindex $pictures 0] [lindex [dict keys [dict get $halves [lindex $pictures 0]]] 0] low] getMaster] getHeight]
set site_width [[lindex [$block getRows] 0] getSpacing]
set channel [expr {(([$core dx] - 12 * $half_width) / 6) / $site_width * $site_width}]
set least_channel [expr {round((2 * 2.0 + 2.592 + 2 * 0.108) * $dbu)}]
if {$channel < $least_channel} {
    error [format "macros: channels of %.3f um leave no row for a clock gate" [expr {$channel / double($dbu)}]]
}
puts [format "macros: row store channels %.3f um" [expr {$channel / double($dbu)}]]
set y_store [expr {[$core yMax] - $half_height}]
set x [$core xMin]
foreach picture $pictures {
    foreach store [lsort [dict keys [dict get $halves $picture]]] {
        place_on_tracks [dict get $halves $picture $store low] $x $y_store MY 0
        set x [expr {$x + $half_width + $channel}]
        place_on_tracks [dict get $halves $picture $store high] $x $y_store R0 0
        set x [expr {$x + $half_width}]
    }
    if {$picture eq [lindex $pictures 0]} {
        set half $x
    }
}
set band_top $y_store

# Each delay line stands flush with the south edge in its picture's half, facing west towards its
# window logic. Picture 0's window logic takes 56 um at the west end, where the inputs arrive.
# Picture 1's half starts where picture 0's last row store ends, and its delay line must end 14 um
# short of the keep-out so that the rows between them get taps, which leaves its window logic up to
# 38 um, and no less than 30 um.
set line_width [[[dict get $delay_lines [lindex $pictures 0]] getMaster] getWidth]
proc sites {um} {
    global dbu site_width
    return [expr {round($um * $dbu / $site_width) * $site_width}]
}
set x_line0 [expr {[$core xMin] + [sites 56.0]}]
set x_line1 [expr {min($half + [sites 38.0], [$keepout xMin] - [sites 14.0] - $line_width)}]
if {$x_line1 < $half + [sites 30.0]} {
    error "macros: picture 1's delay line leaves its window logic less than 30 um"
}
place_on_tracks [dict get $delay_lines [lindex $pictures 0]] $x_line0 [$core yMin] R0 1
place_on_tracks [dict get $delay_lines [lindex $pictures 1]] $x_line1 [$core yMin] MX 1

# Put the coefficient store on the line between the two halves, halfway up the band below the row
# stores, facing west.
set store [lindex $coefficient_store 0]
set store_master [$store getMaster]
set x [expr {$half - [$store_master getWidth] / 2}]
set x [expr {$x - ($x - [$core xMin]) % $site_width}]
set y [expr {([$core yMin] + $band_top - [$store_master getHeight]) / 2}]
place_on_tracks $store $x $y R0 1

write_db $build/floorplan/2_macros.odb
write_def $build/floorplan/2_macros.def
puts "macros: done"
