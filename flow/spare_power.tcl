# Power of the spare cells

source flow/view_libraries.tcl
read_def $build/final/celle_alf.def
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $build/views/celle_alf_typical.spef
set_propagated_clock [all_clocks]

# The tie nets never switch, and a spare flop holds the 0 of its D while scan_en is low. Tell the
# power model, which otherwise gives every net a default activity.
set_power_activity -pins [get_pins spare_*_tielo_*/L] -activity 0.0 -duty 0.0
set_power_activity -pins [get_pins spare_*_dff_*/QN] -activity 0.0 -duty 1.0

# Report every spare, with the flops' clock pins switching at their clock's rate.
set spares [get_cells spare_*]
puts "spare power: [llength $spares] spare cells at the typical corner"
report_power -instances $spares > $build/spare_power.txt

# sum the report by kind, in uW
set sums {}
set file [open $build/spare_power.txt]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+spare_[a-z]+\d+_([a-z0-9]+)_\d+$} $line -> internal switching leakage total kind]} {
        if {![dict exists $sums $kind]} {
            dict set sums $kind {count 0 internal 0.0 switching 0.0 leakage 0.0 total 0.0}
        }
        foreach {key value} [list internal $internal switching $switching leakage $leakage total $total] {
            dict set sums $kind $key [expr {[dict get $sums $kind $key] + $value * 1e6}]
        }
        dict set sums $kind count [expr {[dict get $sums $kind count] + 1}]
    }
}
close $file
puts [format "%-8s %6s %12s %12s %12s %12s" kind cells internal switching leakage total]
set all {count 0 internal 0.0 switching 0.0 leakage 0.0 total 0.0}
dict for {kind values} $sums {
    puts [format "%-8s %6d %10.3f uW %10.3f uW %10.4f uW %10.3f uW" $kind [dict get $values count] \
        [dict get $values internal] [dict get $values switching] [dict get $values leakage] [dict get $values total]]
    dict for {key value} $values {
        dict set all $key [expr {[dict get $all $key] + $value}]
    }
}
puts [format "%-8s %6d %10.3f uW %10.3f uW %10.4f uW %10.3f uW" all [dict get $all count] \
    [dict get $all internal] [dict get $all switching] [dict get $all leakage] [dict get $all total]]

# the whole block, for the share
report_power
