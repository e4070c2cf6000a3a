# Compact outline of revision G

# Revision G keeps revision F's macros, so it keeps revision F's outline and die.
source flow/revf/floorplan.tcl
