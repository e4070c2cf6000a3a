include = ["signoff/celle_alf_revg.limits.toml"]

# revision F with SAO and ALF as the AVS3 standard defines them, from the patched copy, with its paths
# from the project's root
design = "$build/revg/design.json"

# the grade's build folder, which -D build=FOLDER moves; revision G builds into its revg folder
[vars]
build = "build"

patience = 4

[files]
synth = "$build/revg/synth/celle_alf.v"
def = "$build/revg/final/celle_alf.def"
gds = "$build/revg/final/celle_alf.gds"

[[mode]]
name = "func"
sdc = ["constraints/celle_alf_revg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celle_alf_revg_shift.sdc"]

# The latency goals of at most 15 cycles, the same for every sample, stand in the locked limits, so
# they are not repeated here.

# Feed each rail where the chip's M8 straps, one pair every 50 um, would cross the block's M7 straps.
# Revision G keeps revision F's outline and grid, so the feeds are revision C's, the released ones
# that fall inside the 246.564 x 165.78 um die.
[power]
sources.VDD = [
    ["M7", 7.344, 45.0], ["M7", 15.984, 45.0], ["M7", 24.624, 45.0], ["M7", 33.264, 45.0],
    ["M7", 41.904, 45.0], ["M7", 50.544, 45.0], ["M7", 59.184, 45.0], ["M7", 67.824, 45.0],
    ["M7", 76.464, 45.0], ["M7", 85.104, 45.0], ["M7", 93.744, 45.0], ["M7", 102.384, 45.0],
    ["M7", 111.024, 45.0], ["M7", 119.664, 45.0], ["M7", 128.304, 45.0], ["M7", 136.944, 45.0],
    ["M7", 145.584, 45.0], ["M7", 154.224, 45.0], ["M7", 162.864, 45.0], ["M7", 171.504, 45.0],
    ["M7", 180.144, 45.0], ["M7", 188.784, 45.0], ["M7", 197.424, 45.0], ["M7", 206.064, 45.0],
    ["M7", 214.704, 45.0], ["M7", 223.344, 45.0], ["M7", 231.984, 45.0], ["M7", 240.624, 45.0],
    ["M7", 7.344, 95.0], ["M7", 15.984, 95.0], ["M7", 24.624, 95.0], ["M7", 33.264, 95.0],
    ["M7", 41.904, 95.0], ["M7", 50.544, 95.0], ["M7", 59.184, 95.0], ["M7", 67.824, 95.0],
    ["M7", 76.464, 95.0], ["M7", 85.104, 95.0], ["M7", 93.744, 95.0], ["M7", 102.384, 95.0],
    ["M7", 111.024, 95.0], ["M7", 119.664, 95.0], ["M7", 128.304, 95.0], ["M7", 136.944, 95.0],
    ["M7", 145.584, 95.0], ["M7", 154.224, 95.0], ["M7", 162.864, 95.0], ["M7", 171.504, 95.0],
    ["M7", 180.144, 95.0], ["M7", 188.784, 95.0], ["M7", 197.424, 95.0], ["M7", 206.064, 95.0],
    ["M7", 214.704, 95.0], ["M7", 223.344, 95.0], ["M7", 231.984, 95.0], ["M7", 240.624, 95.0],
    ["M7", 7.344, 145.0], ["M7", 15.984, 145.0], ["M7", 24.624, 145.0], ["M7", 33.264, 145.0],
    ["M7", 41.904, 145.0], ["M7", 50.544, 145.0], ["M7", 59.184, 145.0], ["M7", 67.824, 145.0],
    ["M7", 76.464, 145.0], ["M7", 85.104, 145.0], ["M7", 93.744, 145.0], ["M7", 102.384, 145.0],
    ["M7", 111.024, 145.0], ["M7", 119.664, 145.0], ["M7", 128.304, 145.0], ["M7", 136.944, 145.0],
    ["M7", 145.584, 145.0], ["M7", 154.224, 145.0], ["M7", 162.864, 145.0], ["M7", 171.504, 145.0],
    ["M7", 180.144, 145.0], ["M7", 188.784, 145.0], ["M7", 197.424, 145.0], ["M7", 206.064, 145.0],
    ["M7", 214.704, 145.0], ["M7", 223.344, 145.0], ["M7", 231.984, 145.0], ["M7", 240.624, 145.0],
]
sources.VSS = [
    ["M7", 6.480, 45.0], ["M7", 15.120, 45.0], ["M7", 23.760, 45.0], ["M7", 32.400, 45.0],
    ["M7", 41.040, 45.0], ["M7", 49.680, 45.0], ["M7", 58.320, 45.0], ["M7", 66.960, 45.0],
    ["M7", 75.600, 45.0], ["M7", 84.240, 45.0], ["M7", 92.880, 45.0], ["M7", 101.520, 45.0],
    ["M7", 110.160, 45.0], ["M7", 118.800, 45.0], ["M7", 127.440, 45.0], ["M7", 136.080, 45.0],
    ["M7", 144.720, 45.0], ["M7", 153.360, 45.0], ["M7", 162.000, 45.0], ["M7", 170.640, 45.0],
    ["M7", 179.280, 45.0], ["M7", 187.920, 45.0], ["M7", 196.560, 45.0], ["M7", 205.200, 45.0],
    ["M7", 213.840, 45.0], ["M7", 222.480, 45.0], ["M7", 231.120, 45.0], ["M7", 239.760, 45.0],
    ["M7", 6.480, 95.0], ["M7", 15.120, 95.0], ["M7", 23.760, 95.0], ["M7", 32.400, 95.0],
    ["M7", 41.040, 95.0], ["M7", 49.680, 95.0], ["M7", 58.320, 95.0], ["M7", 66.960, 95.0],
    ["M7", 75.600, 95.0], ["M7", 84.240, 95.0], ["M7", 92.880, 95.0], ["M7", 101.520, 95.0],
    ["M7", 110.160, 95.0], ["M7", 118.800, 95.0], ["M7", 127.440, 95.0], ["M7", 136.080, 95.0],
    ["M7", 144.720, 95.0], ["M7", 153.360, 95.0], ["M7", 162.000, 95.0], ["M7", 170.640, 95.0],
    ["M7", 179.280, 95.0], ["M7", 187.920, 95.0], ["M7", 196.560, 95.0], ["M7", 205.200, 95.0],
    ["M7", 213.840, 95.0], ["M7", 222.480, 95.0], ["M7", 231.120, 95.0], ["M7", 239.760, 95.0],
    ["M7", 6.480, 145.0], ["M7", 15.120, 145.0], ["M7", 23.760, 145.0], ["M7", 32.400, 145.0],
    ["M7", 41.040, 145.0], ["M7", 49.680, 145.0], ["M7", 58.320, 145.0], ["M7", 66.960, 145.0],
    ["M7", 75.600, 145.0], ["M7", 84.240, 145.0], ["M7", 92.880, 145.0], ["M7", 101.520, 145.0],
    ["M7", 110.160, 145.0], ["M7", 118.800, 145.0], ["M7", 127.440, 145.0], ["M7", 136.080, 145.0],
    ["M7", 144.720, 145.0], ["M7", 153.360, 145.0], ["M7", 162.000, 145.0], ["M7", 170.640, 145.0],
    ["M7", 179.280, 145.0], ["M7", 187.920, 145.0], ["M7", 196.560, 145.0], ["M7", 205.200, 145.0],
    ["M7", 213.840, 145.0], ["M7", 222.480, 145.0], ["M7", 231.120, 145.0], ["M7", 239.760, 145.0],
]

# resets of one domain alone at every point of a coefficient write, and an access in the first cycle
# after each, with the gated clocks
[[extra_bench]]
top = "celle_alf_reset_tb"
files = ["$build/revg/tree/tb/celle_alf_reference.sv", "$build/revg/tree/tb/reset_access_tb.sv"]
plusargs = ["+seed=1"]

# own models, because the kit's write by OR or are missing; the row store halves' model is in the copy
[[macro]]
name = "fakeram_256x128"
model = ["$build/revg/tree/tb/models/fakeram_256x128.sv"]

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
