# STRESS AND SCHEDULER TESTBENCHES
# The simulator runs every run of the stress and scheduler testbenches, extra benches of the top's sign-off
# configuration, on the top's RTL with the design file's defines. The sign-off command runs them only inside
# its coverage and mutant checks, and not at a release, so CI and make signoff run them here as well.
STRESS_BENCH_TOPS ?= lodm_tb_stress lodm_tb_sched
STRESS_BENCH_OUT ?= $(BUILD_DIR)/own/extra_benches
STRESS_BENCH_JOBS ?= 4

.PHONY: test-stress
test-stress:
	@for bench in $(STRESS_BENCH_TOPS) ; do \
	  $(TOOLS_DIR)/extra_bench.sh $(TOP_DESIGN) $(TOP_CONFIG_FILE) $$bench $(STRESS_BENCH_OUT)/$$bench \
	    $(OWN_SEQ_MODEL) $(STRESS_BENCH_JOBS) || exit 1 ; \
	done
