# Pin placement of revision F

# The pins are revision E's, in revision C's order and places. Revision E's north runs stand on the
# middle of its second and third channels, at 123.213 and 203.915 um, which revision F's channels do
# not share, so they are given here.
set north_runs {123.213 203.915}
source flow/revc/pins.tcl
