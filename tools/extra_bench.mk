# STRESS TESTBENCH
# The simulator runs every run of the stress testbench, the extra bench of the top's sign-off configuration,
# on the top's RTL with the design file's defines. The sign-off command runs it only inside its coverage and
# mutant checks, and not at a release, so CI and make signoff run it here as well.
STRESS_BENCH_TOP ?= lodm_tb_stress
STRESS_BENCH_OUT ?= $(BUILD_DIR)/own/stress_bench
STRESS_BENCH_JOBS ?= 4

.PHONY: test-stress
test-stress:
	$(TOOLS_DIR)/extra_bench.sh $(TOP_DESIGN) $(TOP_CONFIG_FILE) $(STRESS_BENCH_TOP) $(STRESS_BENCH_OUT) \
	  $(OWN_SEQ_MODEL) $(STRESS_BENCH_JOBS)
