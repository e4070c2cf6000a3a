# Pin placement of revision G

# Revision F's places and north runs, in revision G's own order, which adds the second band
# position of each input and keeps each input's handshake beside rst_n.
set north_runs {123.213 203.915}
set pin_order flow/revg/pin_order.txt
source flow/revc/pins.tcl
