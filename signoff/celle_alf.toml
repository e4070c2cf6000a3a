include = "signoff/celle_alf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/celle_alf.v"
def = "build/final/celle_alf.def"
gds = "build/final/celle_alf.gds"

[[mode]]
name = "func"
sdc = ["constraints/celle_alf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celle_alf_shift.sdc"]

# own models, because the kit's write by OR or are missing
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# start requests, port to core
[[crossing]]
scheme = "synchroniser"
from = ["u_port.g_request*.request"]
reason = "four-phase start request, held until the core's acknowledge and taken through a two-flop synchronizer"

# geometry and parity of a start, port to core
[[crossing]]
scheme = "qualified"
from = ["u_port.g_geometry*", "u_port.g_request*.request_parity"]
reason = "held while the start request is up, because the port refuses writes to a busy slot; copied through a clock gate enabled by the synchronized request"

# acknowledges, busy levels and core ready, core to port
[[crossing]]
scheme = "synchroniser"
from = ["u_slots.g_slot*.acknowledge", "u_slots.g_slot*.busy_level", "u_slots.core_ready"]
reason = "levels taken through two-flop synchronizers; core ready is held low for 16 core cycles after a reset"

# raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "prst_n"]
reason = "asserted asynchronously and released through two-stage reset synchronizers"

# scan flops and chains of the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops become scan flops after the floorplan, and the chains are stitched by location after global placement; scan_out is tied low in the RTL"
