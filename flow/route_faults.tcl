# Routing of the nets at the faults that the router leaves

# The router's own rounds do not move a fault at a macro's pins or supply shapes. Remove the wires of
# each signal net that a fault names, and of the nets on that macro's pins within a micron of it, so
# that the pins there get room, and route them again, once a round, until the report is empty. Stop
# the stage if a fault is left after the last round.
proc route_faults {report rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {1.0 * $dbu}]
    for {set round 1} {1} {incr round} {
        set file [open $report]
        set text [read $file]
        close $file
        if {$round > $rounds} {
            if {[regexp {violation type} $text]} {
                error "route faults: [regexp -all {violation type} $text] faults are left in $report after $rounds rounds"
            }
            return
        }
        set nets {}
        foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
                {srcs:([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
            foreach {all kind name} [regexp -all -inline {(net|inst):(\S+)} $sources] {
                if {$kind eq "net"} {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        dict set nets $name $net
                    }
                    continue
                }
                set inst [$block findInst $name]
                if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    set box [$iterm getBBox]
                    if {[$box yMax] >= $y0 * $dbu - $reach && [$box yMin] <= $y1 * $dbu + $reach
                            && [$box xMax] >= $x0 * $dbu - $reach && [$box xMin] <= $x1 * $dbu + $reach} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
        if {![dict size $nets]} {
            set rounds 0
            continue
        }
        puts "route faults: round $round routes [dict size $nets] nets again: [lsort [dict keys $nets]]"
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    }
}
