# Macro placement of revision G

# The halves, delay lines and coefficient store stand where revision F has them.
source flow/revf/macros.tcl
