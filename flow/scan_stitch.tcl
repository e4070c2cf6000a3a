# Scan chains by location

source flow/libraries.tcl
# Start from global placement, or from the spare stage where the layout has one.
read_db [expr {[info exists ::env(STITCH_START)] ? $::env(STITCH_START) : "$build/place/7_global.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the instance output that drives a net, or the port
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return NULL
}

# Follow a net back through buffers, inverters and clock gates to its port or first other cell.
proc source_of {net} {
    while {$net ne "NULL"} {
        set term [driver $net]
        if {$term eq "NULL" || [$term getTypeName] eq "dbBTerm"} {
            return $term
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return $term
        }
    }
    return NULL
}

# the clock port of a flop
proc domain {inst} {
    set term [source_of [[$inst findITerm CLK] getNet]]
    expr {$term ne "NULL" && [$term getTypeName] eq "dbBTerm" ? [$term getName] : ""}
}

# sort the scan flops by clock
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [domain $inst]
        if {![dict exists $flops $clock]} {
            error "scan: [$inst getName] is clocked from '$clock'"
        }
        dict lappend flops $clock $inst
    }
}

# A synchronizer's first stage takes its data from a flop of the other clock.
proc first_stage {inst clock} {
    set term [source_of [[$inst findITerm D] getNet]]
    if {$term eq "NULL" || [$term getTypeName] eq "dbBTerm"} {
        return 0
    }
    set from [$term getInst]
    if {[[$from getMaster] isBlock] || [$from findITerm CLK] eq "NULL"} {
        return 0
    }
    expr {[[$from getMaster] isSequential] && [domain $from] ne $clock}
}

# Walk the flops of one clock in a serpentine over horizontal strips, so that neighbours in a chain
# are neighbours on the die, and cut the walk into equal chains.
proc walk {insts} {
    global dbu
    set strip [expr {round(10.8 * $dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $strip}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# Drop the cell that drives a net which nothing reads, and then what fed only that cell.
proc drop_unread {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set term [driver $net]
    if {$term eq "NULL" || [$term getTypeName] eq "dbBTerm"} {
        return
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_unread $input
    }
}

set chains {clk 16 pclk 1}
set first_port {clk 0 pclk 16}
dict for {clock count} $chains {
    set order [walk [dict get $flops $clock]]
    set total [llength $order]
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $order [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

        # Move a synchronizer's first stage off the end of the chain.
        while {[first_stage [lindex $members end] $clock]} {
            set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
        }

        # stitch scan_in, each QN to the next SI, and the last QN to scan_out
        set index [expr {[dict get $first_port $clock] + $chain}]
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            [$block findBTerm "scan_in\[$index\]"] connect $previous
        }
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        drop_unread $tied
        puts "scan: chain $index on $clock, [llength $members] flops"
    }
}

write_db $build/place/8_stitched.odb
write_def $build/place/8_stitched.def
puts "scan: done"
