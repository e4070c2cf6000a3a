# Global placement of revision G

# Revision F's placement, with the core reset synchronizer beside rst_n, which also gates the ready
# pins of both inputs.
set reset_beside_pin 1
source flow/revf/global_place.tcl
