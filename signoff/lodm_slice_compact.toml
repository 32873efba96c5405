include = ["signoff/lodm_slice_compact.limits.toml", "signoff/lodm_slice.common.toml"]
design = "designs/lodm_slice.json"

# COMPACT DERIVATIVE
# The same partition on the compact outline (specification, Compact derivative), built by
# make signoff VARIANT=compact into build/compact.
[vars]
build = "build/compact/lodm_slice"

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
