# Scan flop swap

source flow/libraries.tcl
read_db $build/floorplan/5_grid.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Replace each plain rising-edge flop by the scan flop of its size and flavour, under the same name
# and with its enable on scan_en. The scan flop has two more pins, so the master can't simply be
# swapped. Flops with an asynchronous reset have no scan twin and stay out of the chains.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: swapped $swapped flops"

# join the new cells' supply pins
global_connect

write_db $build/floorplan/6_scan.odb
write_def $build/floorplan/6_scan.def
puts "scan: done"
