include = ["signoff/lodm_slice.limits.toml", "signoff/lodm_slice.common.toml"]
design = "designs/lodm_slice.json"

[vars]
build = "build/lodm_slice"

[files]
synth = "$build/synth/netlist.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lodm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lodm_slice.shift.sdc"]
