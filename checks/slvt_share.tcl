# SLVT share check

# Fill, tap and decap cells carry no logic, so they are left out of the count.
set physical_cells {TAPCELL* FILLER* DECAP*}
set limit_percent 28.0

# take the netlist or DEF and its top from the environment
set design $::env(NETLIST)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "celle_alf"}]
if {![file exists $design]} {
    puts "slvt: FAIL, no netlist or DEF at $design"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
set macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64"}]

# read the layout views where OpenROAD is running
if {[info commands read_lef] ne ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

# read a DEF through the layout views, or a netlist through the libraries
puts "slvt: reading $design"
if {[string match *.def $design]} {
    if {[info commands read_def] eq ""} {
        puts "slvt: FAIL, a DEF needs OpenROAD"
        exit 1
    }
    read_def $design
} else {
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
    } else {
        suppress_msg 1212
    }
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        }
    }
    foreach macro $macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_verilog $design
    link_design $top
}

# sort every instance by the threshold voltage in its cell name
set counts {}
set physical 0
set macro_count 0
set unknown {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[lsearch -exact $macros $master] >= 0} {
        incr macro_count
        continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        lappend unknown $master
        continue
    }
    set is_physical 0
    foreach pattern $physical_cells {
        if {[string match $pattern $master]} {
            set is_physical 1
        }
    }
    if {$is_physical} {
        incr physical
        continue
    }
    dict incr counts $flavour
}

# Fail on a cell that is neither a kit cell nor a known macro, since its flavour is unknown.
if {[llength $unknown]} {
    puts "slvt: FAIL, [llength $unknown] cells of unknown masters, such as [lindex $unknown 0]"
    exit 1
}
set total 0
dict for {flavour count} $counts {
    incr total $count
}
if {$total == 0} {
    puts "slvt: FAIL, no standard cells found"
    exit 1
}

# print the counts by threshold voltage
puts "slvt: $total standard cells, leaving out $physical fill, tap and decap cells and $macro_count macros"
set names {L LVT R RVT SL SLVT}
foreach flavour [lsort [dict keys $counts]] {
    set name [expr {[dict exists $names $flavour] ? [dict get $names $flavour] : $flavour}]
    set count [dict get $counts $flavour]
    puts [format "  %-5s %7d  %5.1f%%" $name $count [expr {100.0 * $count / $total}]]
}

# judge the SLVT share
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
if {$share > $limit_percent} {
    puts [format "slvt: FAIL, SLVT share %.1f%% above %.0f%%" $share $limit_percent]
    exit 1
}
puts [format "slvt: PASS, SLVT share %.1f%%, limit %.0f%%" $share $limit_percent]
