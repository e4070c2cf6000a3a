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
