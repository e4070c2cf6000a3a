include = ["signoff/celle_alf_1250.limits.toml", "signoff/celle_alf_block.toml"]
design = "designs/celle_alf_1250.json"

# the build folder, which -D build=FOLDER moves
[vars]
build = "build/1250"

[files]
synth = "$build/synth/celle_alf.v"
def = "$build/final/celle_alf.def"
gds = "$build/final/celle_alf.gds"

[[mode]]
name = "func"
sdc = ["constraints/celle_alf_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celle_alf_shift.sdc"]
