# Spare cells

source flow/libraries.tcl
read_db $build/place/7_global.odb
set block [ord::get_db_block]
set db [ord::get_db]

# find the groups' places on the placed layout
set hot_spots flow/hot_spots.txt
if {[info exists ::env(HOT_SPOTS)]} {
    set hot_spots $::env(HOT_SPOTS)
}
exec python3 flow/spare_plan.py $build/place/7_global.def $hot_spots $build/place/spare_plan.txt >@ stdout 2>@ stderr

set cells {}
set plan [open $build/place/spare_plan.txt]
while {[gets $plan line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
        lappend cells [lrange $line 1 end]
    }
}
close $plan
puts "spares: [llength $cells] cells in the plan"

# Place every spare where the plan puts it, fixed (FIRM, which the DEF writes as FIXED), on the
# orientation of its row.
set orientations {N R0 FS MX S R180 FN MY}
set spares {}
foreach cell $cells {
    lassign $cell name master x y orient group kind tie clock
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spares: could not add $name"
    }
    $inst setOrient [dict get $orientations $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set spares $name [list $inst $group $kind $tie $clock]
}

# drive each group's tie nets from its own tie cells
dict for {name entry} $spares {
    lassign $entry inst group kind
    if {$kind ne "tielo"} continue
    regexp {_(\d+)$} $name -> index
    set net [odb::dbNet_create $block spare_${group}_tie_$index]
    [$inst findITerm L] connect $net
}

# Tie every gate input low. A flop takes its D from a tie and its enable from scan_en, and hangs on
# the root of its clock, so that the tree builder gives it a leaf. The chains are stitched later.
set scan_en [[$block findBTerm scan_en] getNet]
dict for {name entry} $spares {
    lassign $entry inst group kind tie clock
    if {$kind eq "tielo"} continue
    set tie_net [$block findNet $tie]
    if {$kind eq "dff"} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_en
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
        }
    }
    $inst setDoNotTouch 1
}

# Keep the tie cells and their nets too. The flops stay free for the tree builder, which cannot
# connect a sink that is marked.
dict for {name entry} $spares {
    lassign $entry inst group kind
    if {$kind eq "tielo"} {
        $inst setDoNotTouch 1
        [[$inst findITerm L] getNet] setDoNotTouch 1
    }
}
global_connect

# legalize the logic around the groups
detailed_placement
check_placement

write_db $build/place/7_spares.odb
write_def $build/place/7_spares.def
puts "spares: done"
