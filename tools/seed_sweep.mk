# SEED SWEEP
# The simulator runs the design testbench's runs that hold the named steps at seeds 1 to SEED_SWEEP_SEEDS, on the
# design's RTL with its design file's defines, and judges each step at each seed. The runs and their other
# plusargs come from the design file's bench list. A step is named as RUN:STEP.
SEED_SWEEP_STEPS ?= ready:restall ready:stallpair r2:skewturns
SEED_SWEEP_SEEDS ?= 8
SEED_SWEEP_JOBS ?= 4
SEED_SWEEP_OUT ?= $(BUILD_DIR)/own/seed_sweep

.PHONY: test-seed-sweep
test-seed-sweep:
	$(TOOLS_DIR)/seed_sweep.sh $(TOP_DESIGN) $(OWN_SEQ_MODEL) $(SEED_SWEEP_OUT) $(SEED_SWEEP_SEEDS) \
	  $(SEED_SWEEP_JOBS) $(SEED_SWEEP_STEPS)
