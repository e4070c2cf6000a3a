# Power of the final layout from pin activity

set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {POWER_ODB POWER_SPEF POWER_SAIF POWER_SCOPE POWER_INSTANCES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "activity power: FAIL, $name is not set"
        exit 1
    }
}
foreach name {POWER_ODB POWER_SPEF POWER_SAIF} {
    if {![file exists $::env($name)]} {
        puts "activity power: FAIL, no file $::env($name)"
        exit 1
    }
}

# read the typical corner, cells first and the macros' views last
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    }
}
if {[info exists ::env(POWER_MACRO_LIBS)]} {
    lappend libraries {*}$::env(POWER_MACRO_LIBS)
} else {
    # SRAM macros of the configuration, the released set unless the build names another
    set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64"}]
    foreach macro $sram_macros {
        lappend libraries $platform/lib/NLDM/$macro.lib
    }
}
foreach library $libraries {
    read_liberty $library
}

# read the layout and its typical parasitics
read_db $::env(POWER_ODB)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

# drive and load the ports as the functional constraints do
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {gate_grant gate_final0* gate_final1* csr_ack csr_rdata*}]

# annotate every pin from the simulation
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Count the pins that kept a propagated activity. Every one of them is a fault of the activity file.
set pins 0
set left {}
foreach instance [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[$instance liberty_cell] eq "NULL"} {
            puts "activity power: FAIL, no Liberty view for [get_full_name $instance], which has signal pins"
            exit 1
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "saif"} {
            lappend left [get_full_name $pin]
        }
    }
}
puts "activity power: $pins pins, [llength $left] not annotated"
if {[llength $left]} {
    puts "activity power: FAIL, pins without activity, such as [lrange $left 0 4]"
    exit 1
}

# write the power of each instance, in W
set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
foreach instance [sta::network_leaf_instances] {
    set values [sta::instance_power $instance [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] {*}$values] \t]
    set sums [lmap sum $sums value $values {expr {$sum + $value}}]
}
close $table
puts [format "activity power: internal %.4f mW, switching %.4f mW, leakage %.4f mW, cells and macros %.4f mW" \
    {*}[lmap value $sums {expr {$value * 1e3}}]]
report_power
