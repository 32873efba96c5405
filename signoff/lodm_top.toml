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

# STRESS BENCH
# Fabric stalls and slice skew at the specification's tolerances, three full ports, and resets just before the
# edge that samples a handshake output (tb/lodm_tb_stress.rst). It counts for coverage and mutants at every run
# but a release; make test-stress runs it on its own, also in CI and in make signoff.
[[extra_bench]]
top = "lodm_tb_stress"
files = ["tb/lodm_tb_pkg.sv", "tb/lodm_tb_source.sv", "tb/lodm_tb_port.sv", "tb/lodm_tb_apb.sv", "tb/lodm_tb_stress.sv"]
plusargs = ["+test=stall +port=0 +phase=0 +seed=1", "+test=stall +port=1 +phase=0 +seed=2",
            "+test=stall +port=2 +phase=0 +seed=3", "+test=stall +port=3 +phase=0 +seed=4",
            "+test=stall +port=1 +phase=12 +seed=5", "+test=stall +port=3 +phase=12 +seed=6",
            "+test=skew +lead=60 +ahead=1 +seed=1", "+test=skew +lead=54 +ahead=2 +seed=2",
            "+test=full3 +map=0 +seed=1", "+test=full3 +map=2 +seed=2",
            "+test=corereset +seed=1", "+test=apbreset +seed=1"]

# SCHEDULER BENCH
# The corners of the engines, request queues and scheduler that steady traffic seldom reaches
# (tb/lodm_tb_sched.rst); counted like the stress bench, and run on its own by make test-stress.
[[extra_bench]]
top = "lodm_tb_sched"
files = ["tb/lodm_tb_pkg.sv", "tb/lodm_tb_source.sv", "tb/lodm_tb_port.sv", "tb/lodm_tb_apb.sv", "tb/lodm_tb_sched.sv"]
plusargs = ["+test=single25 +port=1 +seed=1", "+test=single25 +port=3 +seed=2", "+test=fill +seed=1",
            "+test=overrun26 +port=2 +seed=1", "+test=urgent +older=1 +stall=120 +shorter=106 +phase=0 +seed=1"]
