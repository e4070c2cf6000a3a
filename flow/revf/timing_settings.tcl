# Timing settings of revision F

# clock tree: SRAM clocks on branches of their own, ahead of the registers, as in revision E
set sram_clocks branch

# Margins of the repair after the tree, on the global routes and in the routed ECO, in ps. The first
# build takes revision E's, and make hold-margin measures them again on it (doc/revf.rst, Hold margins).
set tree_setup_margin 10
set tree_hold_margin 7
set global_setup_margin 5
set global_hold_margin 7
set eco_setup_margin 35
set eco_hold_margin 5
