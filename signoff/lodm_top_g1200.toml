include = ["signoff/lodm_top_g1200.limits.toml", "signoff/lodm_top.common.toml"]
design = "design_g1200.json"
patience = 3

[vars]
build = "build/g1200/lodm_top"
slice = "build/g1200/lodm_slice"

[files]
synth = "$build/synth/netlist.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lodm_top.func.sdc"]
vars = { CORE_PERIOD_PS = "833.3", CORE_SETUP_UNCERTAINTY_PS = "25.0" }

[[mode]]
name = "shift"
sdc = ["constraints/lodm_top.shift.sdc", "constraints/lodm_top.shift_ports.sdc"]
vars = { CORE_PERIOD_PS = "833.3", CORE_SETUP_UNCERTAINTY_PS = "25.0" }
