# STATIC IR DROP AT THE SPECIFICATION'S MACRO POWER
# Stands in for the sign-off command's drop, which adds the register files' own Liberty power to the
# specification's figure. The routed top is fed at the bump points of the sign-off configuration; the
# register files count with 2.0 and 0.6 mW, each partition with its own run's power, and every other
# instance with its power at the workload from the top's sign-off power run. The drop is judged at the SS
# supply of that run.
IR_SOURCES ?= signoff/lodm_top.sources.toml
IR_MACRO_MW ?= fakeregfile_128x64 2.0 fakeregfile_32x46 0.6
OWN_IR_CHECK = $(OWN_TOP_LAYOUT) VOLTS=0.63 LIMIT_PCT=2 PARTITION_LIMIT_PCT=3 MACRO_MW='$(IR_MACRO_MW)' \
  PARTITION_REPORT=$(SLICE_SIGNOFF)/report.json INSTANCE_POWER=$(TOP_SIGNOFF)/power/instances.tsv \
  SOURCES=$(IR_SOURCES)

OWN_CHECKS += ir_check_lodm_top

.PHONY: own-ir_check_lodm_top test-own-ir_check

own-ir_check_lodm_top:
	$(OWN_IR_CHECK) REPORT_DIR=$(REPORTS) $(OWN_PNR_CMD) scripts/ir_check.tcl

test-own-ir_check:
	$(call expect_failures,tests/cases/ir_check,tcl,CHECK_MUTATE=$(CURDIR)/$$case $(OWN_IR_CHECK) \
	  REPORT_DIR=$(CASE_REPORTS) $(OWN_PNR_CMD) scripts/ir_check.tcl)
