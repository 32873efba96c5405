# DESIGNED CORRIDOR
# A variant whose floorplan designs the monitor's corridor in (TOP_CORRIDOR_TRACKS) has the corridor file that
# its floorplan wrote, and its own checks include the corridor check on its routed top: at least tracks_min free
# M6 and M7 tracks. The check is the one that judges ECO 1's layouts.
DESIGNED_CORRIDOR := $(TB)/corridor.txt
OWN_TOP_DEF ?= $(TB)/final.def
ifneq ($(TOP_CORRIDOR_TRACKS),)
OWN_CHECKS += corridor_lodm_top
endif

.PHONY: own-corridor_lodm_top corridor-free-top test-corridor-designed

own-corridor_lodm_top: $(TB)/final.done
	@mkdir -p $(REPORTS)
	$(PYTHON_EXE) eco/corridor_check.py $(DESIGNED_CORRIDOR) $(OWN_TOP_DEF) $(REPORTS)/corridor_lodm_top.txt $(ECO_LEFS)

# The same top without the corridor's obstructions, routed in a folder of its own beside the variant's top from
# the same partition, so that the check is seen to fail on a layout of this floorplan that lacks them.
CORRIDOR_FREE_BUILD := $(BUILD_DIR)/lodm_top_no_corridor

corridor-free-top:
	$(MAKE) --no-print-directory final-top TOP_BUILD=$(CORRIDOR_FREE_BUILD) TOP_CORRIDOR_TRACKS=0

test-corridor-designed: corridor-free-top
	$(call expect_failures,tests/cases/corridor_designed,sh,FREE_DEF=$(abspath $(CORRIDOR_FREE_BUILD))/final.def \
	  sh $$case $(CASE_REPORTS)/$$name.def && $(PYTHON_EXE) eco/corridor_check.py $(DESIGNED_CORRIDOR) \
	  $(CASE_REPORTS)/$$name.def $(CASE_REPORTS)/$$name.txt $(ECO_LEFS))
