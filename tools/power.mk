# POWER ANALYSIS
# The simulator runs the locked bench on the routed netlists and writes SAIF of the design under the bench;
# the layout tool times the flat design and gives each instance's power. Both take at most POWER_THREADS
# threads, since the analysis runs beside the sign-off.
POWER_THREADS ?= 4
# The design under the bench runs in two states from a random start, as registers power up. In four states
# the registers that no reset clears stay unknown until loaded, and through the unknown selects that follow
# them the scheduler's nets were unknown for 56% of the workload run on average, which counts as no activity.
POWER_SEED ?= 1
POWER_SIM = $(SIM_EXE) sim --timescale 1ns/1ps --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
  --two-state=random:$(POWER_SEED) --two-state-module $(POWER_DUT)
POWER_ACTIVITY = SIM='$(POWER_SIM)' tclsh $(TOOLS_DIR)/power_activity.tcl
POWER_PNR_CMD = $(PNR_EXE) -exit -no_splash -threads $(POWER_THREADS)
# The scope of the design under the bench, as the simulator names it and as the timer reads it.
POWER_SIM_SCOPE := lodm_tb.dut
POWER_SAIF_SCOPE := lodm_tb/dut
