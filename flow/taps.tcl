# Well taps

source flow/libraries.tcl
read_db $build/floorplan/3_pins.odb

# Cut the rows 2 um clear of the macros and tap them, well inside the 30 um reach of a tap.
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

write_db $build/floorplan/4_taps.odb
write_def $build/floorplan/4_taps.def
puts "taps: done"
