include = ["signoff/lodm_top_compact.limits.toml", "signoff/lodm_top.common.toml", "signoff/lodm_top_compact.sources.toml"]
design = "design.json"
patience = 3

# COMPACT DERIVATIVE
# The same top on the compact outline (specification, Compact derivative), built by
# make signoff VARIANT=compact into build/compact.
[vars]
build = "build/compact/lodm_top"
slice = "build/compact/lodm_slice"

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
