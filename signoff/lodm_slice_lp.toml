include = ["signoff/lodm_slice_lp.limits.toml", "signoff/lodm_slice.common.toml"]
design = "designs/lodm_slice_lp.json"

# LOW-POWER DERIVATIVE
# The compact partition with its clocks gated by use (specification, Low-power derivative), selected by the
# define of its design file and built by make signoff VARIANT=lp into build/lp.
[vars]
build = "build/lp/lodm_slice"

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
