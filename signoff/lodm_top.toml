include = ["signoff/lodm_top.limits.toml", "signoff/lodm_top.common.toml", "signoff/lodm_top.sources.toml"]
design = "design.json"
patience = 3

[vars]
build = "build/lodm_top"
slice = "build/lodm_slice"

[files]
synth = "$build/synth/netlist.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lodm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lodm_top.shift.sdc", "constraints/lodm_top.shift_ports.sdc"]
