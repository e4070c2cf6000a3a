# Routing of the nets at the faults that the router leaves

# The router's own rounds do not move a fault at a macro's pins or supply shapes. Remove the wires of
# each signal net that a fault names, and of the nets on that macro's pins within a micron of it, so
# that the pins there get room, and route them again, once a round, until the report is empty. Stop
# the stage if a fault is left after the last round. With check set, each round reads the faults that
# a fresh check of the whole layout finds, fixed shapes included, that name a signal net, because
# the router does not report a signal wire too near a macro's own supply shapes.
proc route_faults {report rounds {check 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {1.0 * $dbu}]
    for {set round 1} {1} {incr round} {
        if {$check} {
            drt::check_drc -output_file $report
        }
        set file [open $report]
        set text [read $file]
        close $file
        if {$check} {
            set kept {}
            foreach fault [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text] {
                foreach {all name} [regexp -all -inline {net:(\S+)} $fault] {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        append kept $fault "\n"
                        break
                    }
                }
            }
            set text $kept
            puts "route faults: round $round, the check finds [regexp -all {violation type} $text] faults on signal nets"
        }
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
