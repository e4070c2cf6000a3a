# Flow constraints and wire values

# Read the functional mode and free scan_en, so that repair also sees the shift paths. Each mode of
# sign-off holds scan_en constant, so its own paths need no speed here, only a buffer tree for its
# load, which repair_design builds.
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# estimate wires with the kit's values
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
