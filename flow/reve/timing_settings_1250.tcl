# Timing settings of revision E at 1,250 MHz

# clock tree: SRAM clocks on branches of their own, ahead of the registers (doc/reve.rst, SRAM clocks)
set sram_clocks branch

# Margins of the repair after the tree, in ps. On the grade's first build, 99% of the endpoints that
# the repair left under 40 ps lost at most 4.9 ps from the placement estimate to sign-off's extracted
# wires (doc/reve_1250.rst, Hold margins).
set tree_setup_margin 10
set tree_hold_margin 5

# Margins of the repair on the global routes, in ps. There 99% of those endpoints lost at most 5.2 ps.
set global_setup_margin 5
set global_hold_margin 6

# Margins of the routed ECO, in ps. The flow's extraction read at most 3.6 ps more hold slack than
# sign-off's on the endpoints under 30 ps of the first build, so the margin covers the worst of them.
# Setup is repaired up to 35 ps, as in revision E at 1,125 MHz.
set eco_setup_margin 35
set eco_hold_margin 4

# Rounds of detailed routing on the nets of what the router leaves. Its faults at the coefficient
# store's read data pins, beside the macro's own supply shapes, include a short that stops extraction.
set route_fault_rounds 3
