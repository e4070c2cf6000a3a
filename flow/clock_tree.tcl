# Clock trees

source flow/corners.tcl
read_db $build/place/9_placed.odb
source flow/constraints.tcl
source $::env(TIMING_SETTINGS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the trees run, rather than with the platform's mean of all layers.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets. The tree builder would put them on a tree of their own,
# clocked well ahead of the registers, so they are hung on the register tree once it stands. Where a
# clock gate drives the SRAM, the gate's clock pin is taken off instead, and the gate stays on the
# SRAM's pin. Such a gate is sized up to ICGx8DC, because the synthesized ICGx1 gives the 25 fF
# clock pin an edge of 390 ps at SS, over the library's 320 ps.
set macro_clocks {}
set macro_gates 0
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set iterm [[$driver getInst] findITerm CLK]
                # A gate that drives two macros is taken off once.
                if {[$iterm getNet] eq "NULL"} continue
                [$driver getInst] swapMaster $strong_gate
                incr macro_gates
            }
            lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "clock tree: [llength $macro_clocks] SRAM clock pins taken off, $macro_gates of them behind gates"

# legalize the sized gates
if {$macro_gates} {
    detailed_placement
}

# Build both trees from BUFx12-class cells, clusters of at most 20 registers within 30 um. CTS_ARGS
# adds the tree builder's own options, such as its skew bound, from the tool's make include.
set buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tool_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $buffers -sink_clustering_buffer BUFx12f_ASAP7_75t_L \
    -sink_clustering_size 20 -sink_clustering_max_diameter 30 -repair_clock_nets {*}$tool_options

# Walk each tree down from its port through buffers, and list the nets that reach registers with the
# places of their drivers. Nets behind clock gates are not walked.
set leaves {}
foreach clock {clk pclk} {
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks && [llength [$net getBTerms]] == 0} {
            dict lappend leaves $clock [list $net {*}[$driver getLocation]]
        }
    }
    puts "clock tree: $clock has [llength [dict get $leaves $clock]] leaf nets"
}

# Hang the SRAM clocks as the settings ask: on the leaves (leaf), or on branches of their own (branch).
if {$sram_clocks eq "leaf"} {
    # Hang each SRAM clock pin on the nearest leaf net of its own clock, so that it is clocked with the
    # registers around it. Each leaf takes one SRAM at most, because two on one leaf broke the clock slew
    # limit at TT (61.7 ps against 60). A gate goes two buffer levels further up, on the net that feeds
    # the leaf buffer's own driver. On the leaf its SRAM was clocked a gate delay after the registers, with
    # 1,000 more hold buffers on the SRAM inputs than revision C. Two levels up, the SRAM is clocked 8 to
    # 13 ps earlier than in revision C at FF, and its write data keeps +188 ps of setup at SS (run 033).
    set taken {}
    foreach pair $macro_clocks {
        lassign $pair iterm clock
        lassign [$iterm getAvgXY] found x y
        set best ""
        foreach leaf [dict get $leaves $clock] {
            lassign $leaf net leaf_x leaf_y
            if {$net in $taken} continue
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        lappend taken $best
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            foreach level {1 2} {
                set driver [$best getFirstOutput]
                if {$driver eq "NULL"} break
                set best [[[$driver getInst] findITerm A] getNet]
            }
        }
        $iterm connect $best
        puts [format "clock tree: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
} elseif {$sram_clocks eq "branch"} {
    source flow/sram_branches.tcl
} else {
    error "clock tree: sram_clocks must be leaf or branch, not $sram_clocks"
}

# Read the constraints again, now with port budgets counted from the registers' mean arrival.
set ::clock_tree_built 1
source flow/constraints.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# report the trees before repair
foreach corner {slow fast} {
    puts "clock tree: $corner corner"
    report_clock_skew -scenes $corner
    report_clock_latency -scenes $corner
}
report_worst_slack -max
report_worst_slack -min

# report each SRAM's worst input hold and its clock arrival before repair
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
        set port [string index [get_property $clock_pin lib_pin_name] 0]
        set worst ""
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin is_clock] || ($port in {r w} && [string index [get_property $pin lib_pin_name] 0] ne $port)} continue
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        puts [format "clock tree: %s/%s worst input hold before repair %.1f ps" [$inst getName] \
            [get_property $clock_pin lib_pin_name] $worst]
    }
}

# Free the HB delay cells for hold repair. The platform's pattern for weak cells bars them too.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Repair setup, then hold at both corners, with the settings' margins for the routed wires.
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
optimize_mirroring
check_placement

# join the new cells' supply pins
global_connect

# report the trees and slack after repair
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "clock tree: $corner corner"
    report_clock_skew -scenes $corner
    report_clock_latency -scenes $corner
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/clock/10_clock_tree.odb
write_def $build/clock/10_clock_tree.def
puts "clock tree: done"
