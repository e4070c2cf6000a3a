# Timing settings of revision F

# clock tree: SRAM clocks on branches of their own, ahead of the registers, as in revision E
set sram_clocks branch

# Margins of the repair after the tree, in ps. On revision F's own first signed-off build, 99% of the
# endpoints that the repair left under 40 ps lost at most 5.8 ps from the placement estimate to
# sign-off's extracted wires (run 046).
set tree_setup_margin 10
set tree_hold_margin 6

# Margins of the repair on the global routes, in ps: 99% of those endpoints lost at most 7.4 ps.
set global_setup_margin 5
set global_hold_margin 8

# Margins of the routed ECO, in ps. The flow's extraction read at most 5.6 ps more hold slack than
# sign-off's on the endpoints under 30 ps, so the margin covers that worst endpoint. Setup is repaired
# up to 35 ps, as in revision E.
set eco_setup_margin 35
set eco_hold_margin 6

# Rounds of detailed routing, after the detail route and in the ECO, on the nets of the faults that
# a fresh check of the layout finds. The router leaves a signal wire at the coefficient store's read
# data pins too near the macro's own supply shapes, uncounted or as a short (runs 046 and 047).
set checked_route_fault_rounds 3
