# Power grid

source flow/libraries.tcl
read_db $build/floorplan/4_taps.odb

# join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, and the block's supply pins on the M7 straps. The M7 pairs
# stand every 8.64 um, so that the chip's M8 straps feed each rail through a via stack every 8.64 um
# where they cross.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 8.64 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts 80 nm apart, since the default arrays break the via spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# join the row stores' M4 supply pins to the core's M5 straps that cross them
set row_store [expr {[info exists ::env(ROW_STORE_MACRO)] ? $::env(ROW_STORE_MACRO) : "fakeram7_256x256"}]
define_pdn_grid -name row_stores -macro -cells $row_store -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid row_stores -layers {M4 M5}

# Give the delay lines and the coefficient store M5 straps of their own, two and four times as dense
# as the core's, because they draw the most current for their width.
define_pdn_grid -name delay_lines -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {2 1}
add_pdn_stripe -grid delay_lines -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid delay_lines -layers {M4 M5}
add_pdn_connect -grid delay_lines -layers {M5 M6}

define_pdn_grid -name coefficient_store -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2 1}
add_pdn_stripe -grid coefficient_store -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid coefficient_store -layers {M4 M5}
add_pdn_connect -grid coefficient_store -layers {M5 M6}

pdngen

# check that every supply pin is joined and each net is one piece
set open 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "grid: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr open
        }
    }
}
if {$open} {
    error "grid: $open supply pins are not joined"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/floorplan/5_grid.odb
write_def $build/floorplan/5_grid.def
puts "grid: done"
