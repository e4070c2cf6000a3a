# Hand-off constraints of one mode

set build $::env(BUILD)
set mode $::env(MODE)
set source $::env(SDC_[string toupper $mode])
set target $build/views/celle_alf_$mode.sdc

# read the arrivals of the three corners
set corners {slow typical fast}
foreach corner $corners {
    set file [open $build/views/arrival/${mode}_$corner.txt]
    foreach {clock mean early late pin} [read $file] {
        set arrival($clock,$corner) $mean
        set arrival($clock,$corner,min) $early
        set arrival($clock,$corner,max) $late
        set reference($clock,$corner) $pin
    }
    close $file
}

# Setup binds at the slow corner and hold at the fast one. As in sign-off, a -max value counts
# from the late arrival at the register nearest the mean, and a -min value from its early arrival.
set side_corner {max slow min fast}

set file [open $source]
set lines [split [string trimright [read $file] \n] \n]
close $file

# Map each budget variable of the source to its clock, and drop the lines that measure the
# arrival when the constraints are read, with the label above them.
set clock_of {}
set kept {}
foreach line $lines {
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        dict set clock_of $name $clock
        continue
    }
    if {$line eq "source /opt/signoff/sdc.tcl"} {
        if {[string match "#*" [lindex $kept end]]} {
            set kept [lrange $kept 0 end-1]
        }
        lappend kept @arrival
        continue
    }
    lappend kept $line
}
if {![dict size $clock_of]} {
    error "view sdc: $source measures no clock arrival"
}

# the block that replaces the measurement
set note {}
lappend note "# Port budgets count from the clock arrival at the register nearest the mean arrival of the"
lappend note "# block's registers on the final layout, as in sign-off. Each input delay is its budget plus"
lappend note "# that arrival and each output delay its budget less it, so the clocks must be propagated."
lappend note "# Every -max value takes the late arrival at the slow corner, and every -min value the early"
lappend note "# arrival at the fast corner. Timed at another corner, a budget is off by the difference of"
lappend note "# the arrivals (doc/integration.rst, Port budgets)."
lappend note [format "# %-6s %17s %17s %17s   (ps)" "" {*}$corners]
lappend note [format "# %-6s %17s %17s %17s" "" {*}[lrepeat 3 "mean early  late"]]
foreach clock [lsort -unique [dict values $clock_of]] {
    set figures {}
    foreach corner $corners {
        lappend figures [format "%5.1f %5.1f %5.1f" $arrival($clock,$corner) $arrival($clock,$corner,min) $arrival($clock,$corner,max)]
    }
    lappend note [format "# %-6s %17s %17s %17s" $clock {*}$figures]
}
foreach clock [lsort -unique [dict values $clock_of]] {
    lappend note "# $clock reference register: slow $reference($clock,slow), fast $reference($clock,fast)"
}
lappend note "set_propagated_clock \[all_clocks\]"

# Resolve every port delay to a number.
set written {}
set resolved 0
foreach line $kept {
    if {$line eq "@arrival"} {
        lappend written {*}$note
        continue
    }
    if {[regexp {^(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> indent direction name side budget ports]} {
        if {![dict exists $clock_of $name]} {
            error "view sdc: \$$name in '$line' names no measured clock"
        }
        if {![string is double -strict $budget]} {
            error "view sdc: the budget in '$line' is not a number"
        }
        set clock [dict get $clock_of $name]
        set at $arrival($clock,[dict get $side_corner $side],$side)
        set delay [expr {$direction eq "input" ? $budget + $at : $budget - $at}]
        set line [format "%sset_%s_delay -clock %s -%s %.1f %s" $indent $direction $clock $side $delay $ports]
        incr resolved
    }
    lappend written $line
}

# retitle the file and say where it comes from
set written [linsert $written 1 "" \
    "# Written by flow/view_sdc.tcl from $source and the final layout's clock" \
    "# arrivals. Change the source and run make views again, rather than edit this file."]
lset written 0 "[lindex $written 0], hand-off view"

# Stop if anything still needs sign-off's procedures.
foreach line $written {
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$} $line]} {
        error "view sdc: '$line' is left unresolved"
    }
}

set file [open $target w]
puts $file [join $written \n]
close $file
puts "view sdc: resolved $resolved port delays of the $mode mode into $target"
