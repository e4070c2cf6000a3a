# Timing settings of revision E at 1,250 MHz

# clock tree: SRAM clocks on branches of their own, ahead of the registers (doc/reve.rst, SRAM clocks)
set sram_clocks branch

# Margins of the repair after the tree, in ps. On revision D's layout, 99% of the endpoints that the
# repair left under 40 ps lost at most 6.4 ps from the placement estimate to sign-off's extracted wires
# (doc/reve.rst, Hold margins).
set tree_setup_margin 10
set tree_hold_margin 7

# Margins of the repair on the global routes, in ps. The global routes foretold hold no better than the
# placement, with 99% of the endpoints under 40 ps within 6.6 ps of sign-off (doc/reve.rst, Hold margins).
set global_setup_margin 5
set global_hold_margin 7

# Margins of the routed ECO, in ps. The flow's extraction read at most 4.3 ps more hold slack than
# sign-off's on the endpoints under 30 ps of revision D's final layout (doc/reve.rst, Hold margins).
# Setup is repaired up to 35 ps, so that sign-off, which reads 4 to 7 ps more, keeps revision D's
# +37.6 ps at SS. Without it the first build ended at +29.1 ps on an ALF path (run 037).
set eco_setup_margin 35
set eco_hold_margin 5

# Rounds of detailed routing on the nets of what the router leaves. Its faults at the coefficient
# store's read data pins, beside the macro's own supply shapes, include a short that stops extraction.
set route_fault_rounds 3
