include = ["signoff/celle_alf_revb_eco2.limits.toml", "signoff/celle_alf_block.toml"]

# ECO 2's patched copy: revision B's sources with the whole-picture rule
design = "$build/revb/eco2/design.json"

# the grade's build folder, which -D build=FOLDER moves; ECO 2 builds into revision B's eco2 folder
[vars]
build = "build"

[files]
synth = "$build/revb/eco2/synth/celle_alf.v"
def = "$build/revb/eco2/final/celle_alf.def"
gds = "$build/revb/eco2/final/celle_alf.gds"

[[mode]]
name = "func"
sdc = ["constraints/celle_alf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celle_alf_shift.sdc"]

# the WHOLE bits of both slots, port to core: the spare flops that ECO 2 uses as the port's bit 2
[[crossing]]
scheme = "qualified"
from = ["spare_pclk0_dff_0", "spare_pclk0_dff_1"]
reason = "held while the start request is up, because the port refuses writes to a busy slot; loaded into the core's copy by a multiplexer whose select is the geometry clock gate's enable, which follows from the synchronized request"

# A metal-only change: every cell of revision B, fill included, stays where it is, and only wires
# and vias change. The ports, pin shapes, pin edges and order, and outline stay as well.
[frozen]
start = "$build/revb/final/celle_alf.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the bound that the ECO 2 plan sets before the script runs
[[goal]]
figure = "nets_rerouted"
max = 150

# the writeback's alignment: exactly the 11 cycles of release 1.1
[[goal]]
figure = "bench_min_latency_cycles"
min = 11

[[goal]]
figure = "bench_max_latency_cycles"
max = 11
