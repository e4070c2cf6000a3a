include = ["signoff/celle_alf_revb.limits.toml", "signoff/celle_alf_block.toml"]

# the patched copy of the 1.1 sources, with its paths from the project's root
design = "$build/revb/design.json"

# the grade's build folder, which -D build=FOLDER moves; revision B builds into its revb folder
[vars]
build = "build"

[files]
synth = "$build/revb/synth/celle_alf.v"
def = "$build/revb/final/celle_alf.def"
gds = "$build/revb/final/celle_alf.gds"

[[mode]]
name = "func"
sdc = ["constraints/celle_alf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celle_alf_shift.sdc"]

# Revision B drops into the chip's floorplan where the grade's 1.1 layout sat, so it keeps that
# layout's ports, pin shapes, pin edges and order, and outline. Everything else is new: the netlist
# and logic carry ECO 1's function synthesized whole, and the placement, clock tree and base layers
# are laid out anew with the spare cells.
[frozen]
start = "$build/final/celle_alf.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the writeback's alignment: exactly the 11 cycles of release 1.1
[[goal]]
figure = "bench_min_latency_cycles"
min = 11

[[goal]]
figure = "bench_max_latency_cycles"
max = 11
