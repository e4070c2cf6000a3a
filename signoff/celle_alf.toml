include = ["signoff/celle_alf.limits.toml", "signoff/celle_alf_block.toml"]
design = "design.json"

# the build folder, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/synth/celle_alf.v"
def = "$build/final/celle_alf.def"
gds = "$build/final/celle_alf.gds"

[[mode]]
name = "func"
sdc = ["constraints/celle_alf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celle_alf_shift.sdc"]
