# Abstract and timing view in a top

set build $::env(BUILD)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0
proc fail {message} {
    global failures
    puts "read-back: FAIL $message"
    incr failures
}

# read the abstract and the timing view under a top, with the cells that the view SDC names
puts "read-back: $mode mode, $corner corner, abstract and timing view"
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
# SRAM macros of the configuration, the released set unless the build names another
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64"}]
foreach macro $sram_macros {
    read_lef $platform/lef/$macro.lef
}
read_lef $build/views/celle_alf.lef
set process [dict get {slow SS typical TT fast FF} $corner]
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
foreach macro $sram_macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $build/views/celle_alf_$corner.lib
# Revision G has pins of its own, so it gives its own top in TOP_VERILOG.
read_verilog [expr {[info exists ::env(TOP_VERILOG)] ? $::env(TOP_VERILOG) : "runs/views_readback/top.v"}]
link_design readback_top

# ports of the block's netlist, bit by bit
set file [open $build/views/celle_alf.v]
set header [read $file 20000]
close $file
set netlist {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);} $header] {
    if {$range eq ""} {
        dict set netlist $name $direction
    } else {
        scan $range {[%d:%d]} msb lsb
        dict set bus_range $name [list $msb $lsb]
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
            dict set netlist "$name\[$bit\]" $direction
        }
    }
}

# pins of the abstract
set master [[ord::get_db] findMaster celle_alf]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set abstract {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [[lindex [$term getMPins] 0] getBBox]
    dict set abstract [$term getName] [list [string tolower [$term getIoType]] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts [format "read-back: abstract %.3f x %.3f um, %d signal pins; netlist %d ports" $width $height \
    [dict size $abstract] [dict size $netlist]]

# Compare names and directions of the abstract, the timing view and the netlist, and check that
# each bit of the instance reaches the top port bit of the same name.
foreach name [lsort -unique [concat [dict keys $abstract] [dict keys $netlist]]] {
    if {![dict exists $abstract $name]} {
        fail "$name is in the netlist, not in the abstract"
        continue
    }
    if {![dict exists $netlist $name]} {
        fail "$name is in the abstract, not in the netlist"
        continue
    }
    set pin [get_pins -quiet "u_block/$name"]
    if {$pin eq ""} {
        fail "$name is not a pin of the timing view"
        continue
    }
    set directions [list [lindex [dict get $abstract $name] 0] [get_property $pin direction] [dict get $netlist $name]]
    if {[llength [lsort -unique $directions]] != 1} {
        fail "$name has the directions $directions in abstract, timing view and netlist"
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$net ne $name} {
        fail "instance pin $name reaches top net $net"
    }
}

# Read the timing view's buses, clocks, related pins and area from its text.
set file [open $build/views/celle_alf_$corner.lib]
set liberty [read $file]
close $file
set clocks {}
set related {}
set types {}
set buses {}
set pin ""
foreach line [split $liberty \n] {
    if {[regexp {^\s*type \("(\w+)"\)} $line -> type]} continue
    if {[regexp {^\s*bit_from : (\d+);} $line -> from]} { dict set types $type from $from }
    if {[regexp {^\s*bit_to : (\d+);} $line -> to]} { dict set types $type to $to }
    if {[regexp {^\s*bus\("(\w+)"\)} $line -> bus]} continue
    if {[regexp {^\s*bus_type : (\w+);} $line -> type]} { dict set buses $bus $type }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*clock : true;} $line]} { lappend clocks $pin }
    if {[regexp {^\s*related_pin : "(\w+)";} $line -> clock]} { dict set related $pin $clock 1 }
    if {[regexp {^\s*area : ([\d.]+);} $line -> area]} { set cell_area $area }
}
dict for {bus type} $buses {
    set range [list [dict get $types $type from] [dict get $types $type to]]
    if {![dict exists $bus_range $bus] || [dict get $bus_range $bus] ne $range} {
        fail "bus $bus runs \[[join $range :]\] in the timing view, \[[join [dict get $bus_range $bus] :]\] in the netlist"
    }
}
if {[dict size $buses] != [dict size $bus_range]} {
    fail "the timing view has [dict size $buses] buses, the netlist [dict size $bus_range]"
}
puts "read-back: [dict size $buses] buses in the same order as the netlist"
puts [format "read-back: the timing view's area is %.1f um2, the outline's %.1f um2" $cell_area [expr {$width * $height}]]

# Every timed pin must relate to its own clock: pclk for the register port, its scan chain and
# reset, clk for the rest. scan_en reaches the clock gates of both clocks.
if {[lsort $clocks] ne {clk pclk}} {
    fail "the timing view's clocks are $clocks"
}
dict for {name direction} $netlist {
    if {$name in {clk pclk}} continue
    set want [expr {[regexp {^(csr_|scan_in\[16\]|scan_out\[16\]|prst_n)} $name] ? "pclk" : "clk"}]
    if {$name eq "scan_en"} {
        set want {clk pclk}
    }
    # Revision G gates its ready pins with rst_n, which PASS_THROUGH names.
    if {[info exists ::env(PASS_THROUGH)] && $name in $::env(PASS_THROUGH)} {
        set want {clk rst_n}
    }
    set have [expr {[dict exists $related $name] ? [lsort [dict keys [dict get $related $name]]] : ""}]
    if {$have ne $want} {
        fail "$name relates to '$have' in the timing view, not '$want'"
    }
}
puts "read-back: clocks [join $clocks {, }], every other pin related to its own clock"

# Check sides, order and spacing of the pins against the pin order. A run towards these anchors
# counts up, the others down.
set rising {north_corner middle east_corner macros}
set runs {}
# Revision C has its own pin order, whose west runs start from the centre of the band below the
# row stores: give PIN_ORDER and PIN_CENTRE (um) for it.
set order_file flow/pin_order.txt
if {[info exists ::env(PIN_ORDER)]} {
    set order_file $::env(PIN_ORDER)
}
set centre [expr {$height / 2}]
if {[info exists ::env(PIN_CENTRE)]} {
    set centre $::env(PIN_CENTRE)
}
set file [open $order_file]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] == 4} {
        lappend runs [list {*}$line {}]
    } else {
        lset runs end 4 [concat [lindex $runs end 4] [list $line]]
    }
}
close $file
set listed {}
set tolerance 0.05
foreach run $runs {
    lassign $run side from to pitch pins
    set step [expr {$to in $rising ? $pitch : -$pitch}]
    set previous ""
    set gap 0
    foreach name $pins {
        incr gap
        if {$name eq "-"} continue
        dict incr listed $name
        if {![dict exists $abstract $name]} {
            fail "$name of the pin order is not a pin of the abstract"
            continue
        }
        lassign [dict get $abstract $name] direction x y
        set found [expr {$x < $tolerance ? "west" : $x > $width - $tolerance ? "east" : $y > $height - $tolerance ? "north" : "south"}]
        if {$found ne $side} {
            fail "$name lies on the $found side, not the $side side"
        }
        set along [expr {$side in {west east} ? $y : $x}]
        if {$previous ne "" && abs($along - $previous - $gap * $step) > $tolerance} {
            fail [format "%s lies at %.3f um, %.3f um from the pin before it, not %.3f" $name $along [expr {$along - $previous}] [expr {$gap * $step}]]
        }
        if {$previous eq "" && $from eq "centre" && abs($along - $centre - $step / 2) > $tolerance} {
            fail [format "%s, first from the centre, lies at %.3f um" $name $along]
        }
        set previous $along
        set gap 0
    }
}
foreach name [dict keys $abstract] {
    if {![dict exists $listed $name] || [dict get $listed $name] != 1} {
        fail "$name is listed [expr {[dict exists $listed $name] ? [dict get $listed $name] : 0}] times in the pin order"
    }
}
puts "read-back: [llength $runs] runs of the pin order, [dict size $listed] pins on their sides, in order"

# Time the instance's ports under the view SDC. Its cell derates apply to the view's delay arcs as
# to any cell, because the view holds nominal delays.
set sdc $build/views/celle_alf_${mode}_$corner.sdc
puts "read-back: sdc begin $sdc"
read_sdc $sdc
puts "read-back: sdc end"
puts "read-back: check_setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "read-back: check_setup end"

# Compare every port's worst setup and hold slack with the block's own under its source
# constraints. A view looser than the block by more than the tolerance fails, and a stricter one
# is listed.
set tolerance 2.0
proc port_slack {port side} {
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side]
    }
    if {![llength $ends]} {
        return -
    }
    format %.2f [get_property [lindex $ends 0] slack]
}
set file [open $out/block_source_${mode}_$corner.txt]
set block {}
foreach {name setup hold} [read $file] {
    if {![string match crossing:* $name]} {
        dict set block $name [list $setup $hold]
    }
}
close $file
proc group_of {name} {
    foreach {pattern group} {
        {^in[01]_ready$} "west out"  {^in[01]_} "west in"  {^out[01]_ready$} "east in"  {^out[01]_} "east out"
        {^gate_(grant|final)} "gate out"  {^gate_} "gate in"  {^csr_(ack|rdata)} "csr out"  {^csr_} "csr in"
        {^scan_out} "scan out"  {^scan_en$} "scan en"  {^scan_} "scan in"  {rst_n$} "reset"
    } {
        if {[regexp $pattern $name]} {
            return $group
        }
    }
    return other
}
set compared 0
set worst {}
dict for {name slacks} $block {
    set port [get_ports $name]
    foreach side {max min} block_slack $slacks {
        set model_slack [port_slack $port $side]
        if {$model_slack eq "-" && $block_slack eq "-"} continue
        if {$block_slack eq "-"} {
            puts "read-back: $name $side is timed in the view ($model_slack ps) alone, stricter than the block"
            continue
        }
        if {$model_slack eq "-"} {
            fail "$name $side is timed in the block ($block_slack ps), not in the view"
            continue
        }
        set difference [expr {$model_slack - $block_slack}]
        if {$difference > $tolerance} {
            fail [format "%s %s reads %+.2f ps looser in the view (%.2f ps, block %.2f ps)" $name $side $difference $model_slack $block_slack]
        }
        dict lappend worst [list [group_of $name] $side] [list $difference $name]
        incr compared
    }
}
puts "read-back: $compared port checks compared, view slack less block slack:"
puts [format "%-10s %-5s %6s %8s %8s   %s" group side ports least most "largest at"]
foreach key [lsort [dict keys $worst]] {
    set differences [lsort -real -index 0 [dict get $worst $key]]
    lassign [lindex $differences 0] least least_at
    lassign [lindex $differences end] most most_at
    puts [format "%-10s %-5s %6d %+8.2f %+8.2f   %s" {*}$key [llength $differences] $least $most \
        [expr {abs($least) > abs($most) ? $least_at : $most_at}]]
}
set all [lsort -real -index 0 [concat {*}[dict values $worst]]]
puts [format "read-back: %s %s worst differences %+.2f ps (%s) to %+.2f ps (%s)" $mode $corner \
    {*}[lindex $all 0] {*}[lindex $all end]]

# Show the view's own setup, hold or clock-to-output figure for one port of each group in the
# functional mode.
proc arc {port side} {
    if {[get_property [get_ports $port] direction] eq "input"} {
        with_output_to_variable text [list report_checks -from [get_ports $port] -path_delay $side -digits 2]
        set label [expr {$side eq "max" ? "library setup time" : "library hold time"}]
        regexp "(-?\[\\d.\]+)\\s+-?\[\\d.\]+\\s+$label" $text -> value
        return [expr {abs($value)}]
    }
    with_output_to_variable text [list report_checks -to [get_ports $port] -path_delay $side -digits 2]
    regexp "(-?\[\\d.\]+)\\s+-?\[\\d.\]+ \[v^\] u_block/[string map {[ \\[ ] \\]} $port] \\(celle_alf\\)" $text -> value
    return $value
}
if {$mode eq "func"} {
    puts ""
    puts [format "%-14s %-5s %-7s %10s %10s %10s %8s" port check corner "view arc" "view slack" "block" difference]
    foreach port {in0_data[0] in0_ready out0_ready out0_data[0] gate_req gate_grant csr_wdata[0] csr_rdata[0] scan_in[0] scan_out[0]} {
        foreach side {max min} block_slack [dict get $block $port] {
            set input [expr {[get_property [get_ports $port] direction] eq "input"}]
            set check [dict get [expr {$input ? {max setup min hold} : {max cq-max min cq-min}}] $side]
            set model_slack [port_slack [get_ports $port] $side]
            puts [format "%-14s %-7s %-7s %10.2f %10.2f %10.2f %+8.2f" $port $check $corner [arc $port $side] \
                $model_slack $block_slack [expr {$model_slack - $block_slack}]]
        }
    }
    puts ""
}

if {$failures} {
    error "read-back: $failures failures"
}
puts "read-back: $mode mode, $corner corner passed"
