# Constraint, macro and supply checks

source flow/libraries.tcl
read_db $build/place/8_stitched.odb
set block [ord::get_db_block]
set failures 0

# Judge the constraints of one sign-off mode as they stand, without the flow's changes.
set mode $::env(MODE)
puts "check: $mode mode"

# Make each query of the constraints fail when one of its patterns matches nothing, or when a
# query by filter or by other objects finds nothing at all.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        if {"-filter" in $args || "-of_objects" in $args} {
            set found [unchecked_QUERY {*}$args]
            if {![llength $found]} {
                error "check: QUERY $args matches nothing"
            }
            return $found
        }
        foreach pattern [lindex $args end] {
            if {![llength [unchecked_QUERY {*}[lrange $args 0 end-1] $pattern]]} {
                error "check: QUERY $pattern matches nothing"
            }
        }
        unchecked_QUERY {*}$args
    }]
}
if {[catch {read_sdc $::env(SDC_[string toupper $mode])} message]} {
    puts "check: FAIL constraints: $message"
    incr failures
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ""
    rename unchecked_$query $query
}

# fail on endpoints and ports without timing
if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock]} {
    puts "check: FAIL constraints leave endpoints or ports untimed"
    incr failures
}

# Each macro is placed and fixed, inside the core, clear of the keep-out and of the other macros.
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "check: FAIL macro $name is not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: FAIL macro $name lies outside the core"
        incr failures
    }
    if {[$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax]} {
        puts "check: FAIL macro $name reaches into the keep-out"
        incr failures
    }
    foreach other $macros {
        set that [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
            puts "check: FAIL macro $name overlaps [$other getName]"
            incr failures
        }
    }
}
puts "check: [llength $macros] macros checked"

# Every supply pin is on its net, and each supply net is one piece. The cells are not legalized yet,
# so the grid is checked as at the floorplan.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            puts "check: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr failures
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "check: FAIL $net: $message"
        incr failures
    }
}

# write the netlist for the equivalence check
write_verilog $build/place/celle_alf_stitched.v

if {$failures} {
    error "check: $failures failures"
}
puts "check: pass"
