include = ["signoff/lodm_slice_g1200.limits.toml", "signoff/lodm_slice.common.toml"]
design = "designs/lodm_slice_g1200.json"

[vars]
build = "build/g1200/lodm_slice"

[files]
synth = "$build/synth/netlist.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lodm_slice.func.sdc"]
vars = { CORE_PERIOD_PS = "833.3", CORE_SETUP_UNCERTAINTY_PS = "25.0" }

[[mode]]
name = "shift"
sdc = ["constraints/lodm_slice.shift.sdc"]
vars = { CORE_PERIOD_PS = "833.3", CORE_SETUP_UNCERTAINTY_PS = "25.0" }
