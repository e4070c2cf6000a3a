include = ["signoff/celle_alf_1250_eco1.limits.toml", "signoff/celle_alf_block.toml"]

# the patched copy of the 1.1 sources, with its paths from the project's root
design = "$build/eco1/design.json"

# the grade's build folder, which -D build=FOLDER moves; the ECO builds into its eco1 folder
[vars]
build = "build/1250"

[files]
synth = "$build/eco1/synth/celle_alf.v"
def = "$build/eco1/final/celle_alf.def"
gds = "$build/eco1/final/celle_alf.gds"

[[mode]]
name = "func"
sdc = ["constraints/celle_alf_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celle_alf_shift.sdc"]

# The start is the grade's 1.1 final layout. Kept: the ports and their shapes, edges and order, the
# outline, and the place of every start cell. Not kept: the netlist and logic, because the ECO is a
# functional change; the clock tree, because the eight new registers are new sinks on its leaves;
# the base layers, because the new cells take sites that fill and decap cells held.
[frozen]
start = "$build/final/celle_alf.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# bounds that the ECO plan sets before the script runs
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "nets_rerouted"
max = 300

# the writeback's alignment: exactly the 11 cycles of release 1.1
[[goal]]
figure = "bench_min_latency_cycles"
min = 11

[[goal]]
figure = "bench_max_latency_cycles"
max = 11
