# Hand-off constraints of one mode and corner

set build $::env(BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)
set source $::env(SDC_[string toupper $mode])
set target $build/views/celle_alf_${mode}_$corner.sdc

# read the corner's arrivals and reset captures
set file [open $build/views/arrival/${mode}_$corner.txt]
set bounds {}
foreach line [split [string trim [read $file]] \n] {
    if {[lindex $line 0] eq "bound"} {
        lassign $line - port insertion clock pin
        dict set bounds $port [list $insertion $clock $pin]
        continue
    }
    lassign $line clock mean early late pin
    set arrival($clock) $mean
    set arrival($clock,min) $early
    set arrival($clock,max) $late
    set reference($clock) $pin
}
close $file

set file [open $source]
set lines [split [string trimright [read $file] \n] \n]
close $file

# Map each budget variable of the source to its clock, and drop the lines that measure the
# arrival when the constraints are read, with the label above them.
set clock_of {}
set kept {}
foreach line $lines {
    if {[regexp {^set_clock_uncertainty -setup (\S+) \[get_clocks (\w+)\]$} $line -> value clock]} {
        set uncertainty($clock) $value
    }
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
lappend note "# A -max value takes the reference register's late arrival at this corner, and a -min value"
lappend note "# its early arrival, so this file holds for the $corner corner alone."
lappend note [format "# %-6s %7s %7s %7s   (ps, %s corner)" "" mean early late $corner]
foreach clock [lsort -unique [dict values $clock_of]] {
    lappend note [format "# %-6s %7.1f %7.1f %7.1f   %s" $clock $arrival($clock) $arrival($clock,min) $arrival($clock,max) $reference($clock)]
}
lappend note "set_propagated_clock \[all_clocks\]"

# Resolve every port delay to a number, and restate each reset bound with clock latency counted.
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
        set at $arrival($clock,$side)
        set delay [expr {$direction eq "input" ? $budget + $at : $budget - $at}]
        set line [format "%sset_%s_delay -clock %s -%s %.1f %s" $indent $direction $clock $side $delay $ports]
        incr resolved
    }
    # A bound to the reset synchronizers alone, where the reset also feeds an output, names registers
    # that a timing view does not hold. The view keeps the port's clocked check instead, which reads
    # it more loosely than the bound, so the integration notes state the bound.
    if {[regexp {^set_(max_delay -ignore_clock_latency \S+|false_path -hold) -from \[get_ports (\w+)\] -to \[all_registers -async_pins\]$} $line -> kind port]} {
        lappend written "# The source bounds $port to the reset synchronizers alone ([lindex $kind 0]). A timing view holds no"
        lappend written "# register, so it times $port as a clocked input, against its input delay above."
        continue
    }
    if {[regexp {^set_max_delay -ignore_clock_latency (\S+) -from \[get_ports (\w+)\]$} $line -> bound port]} {
        if {![dict exists $bounds $port]} {
            error "view sdc: no capture insertion of $port at the $corner corner"
        }
        lassign [dict get $bounds $port] insertion clock pin
        lappend written [format "# The source bounds %s to %s ps with clock latency ignored. A timing view holds the" $port $bound]
        lappend written "# capture insertion in its check arc, so count latency here, take off the insertion at this"
        lappend written [format "# corner (%.1f ps at %s) and give back" $insertion $pin]
        lappend written [format "# the %s ps setup uncertainty of %s, which a bound that counts latency subtracts." $uncertainty($clock) $clock]
        set line [format "set_max_delay %.1f -from \[get_ports %s\]" [expr {$bound - $insertion + $uncertainty($clock)}] $port]
        dict unset bounds $port
    }
    lappend written $line
}
if {[dict size $bounds]} {
    error "view sdc: $source has no bound from [dict keys $bounds]"
}

# retitle the file and say where it comes from
set written [linsert $written 1 "" \
    "# Written by flow/view_sdc.tcl from $source and the final layout's clock" \
    "# arrivals. Change the source and run make views again, rather than edit this file."]
lset written 0 "[lindex $written 0], hand-off view, $corner corner"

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
