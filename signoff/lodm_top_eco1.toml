# ECO 1: THE MONITOR'S CORRIDOR, ON THE RELEASED TOP OF THE BASE GRADE
# The same locked limits and shared settings as the released top; the layout is the ECO's (make eco-top),
# judged against the released final layout, which the same build rebuilds.
include = ["signoff/lodm_top.limits.toml", "signoff/lodm_top.common.toml", "signoff/lodm_top.sources.toml"]
design = "design.json"
patience = 3

[vars]
build = "build/lodm_top"
slice = "build/lodm_slice"

[files]
synth = "$build/synth/netlist.v"
def = "$build/eco1/final.def"
gds = "$build/eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lodm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lodm_top.shift.sdc", "constraints/lodm_top.shift_ports.sdc"]

[frozen]
start = "$build/final.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only ECO: the corridor's nets are routed again on the released cells, places, tree, ports and pins"
