# SIGN-OFF
# make signoff builds both levels to GDS, runs the sign-off command on each, the stress testbench (which the
# command does not run at a release), then the offset table and the project's own checks, and prints every
# verdict and figure. A step that fails does not stop the ones after it. The run fails on any failed step,
# except an own check whose key stands in signoff/pending.
include tools/own_checks.mk

REPORTS := $(BUILD_DIR)/reports
OWN_OUT := $(BUILD_DIR)/own
SIGNOFF_OUT := $(BUILD_DIR)/signoff
SLICE_SIGNOFF := $(SIGNOFF_OUT)/lodm_slice
TOP_SIGNOFF := $(SIGNOFF_OUT)/lodm_top
SIGNOFF_LOGS := $(OWN_OUT)/signoff_logs
ECO_SIGNOFF := $(SIGNOFF_OUT)/lodm_top_$(ECO)
SIGNOFF_SUMMARY := $(REPORTS)/signoff_summary.txt
SIGNOFF_PENDING ?= signoff/pending
# Flags of both sign-off runs: the release run gives --release, which compares the figures with the record
# (runs/signoff.csv) and refuses --record.
SIGNOFF_RUN_FLAGS ?=

SIGNOFF_MAKE ?= $(MAKE) --no-print-directory
SIGNOFF_SLICE_TARGETS ?= final-slice views-slice
SIGNOFF_TOP_TARGETS ?= final-top bumps-top
SIGNOFF_OFFSET_TARGETS ?= offset-table-top

OWN_LEVEL_CHECKS := hold_share_lodm_slice hold_share_lodm_top slvt_share_lodm_slice slvt_share_lodm_top \
  utilization_lodm_slice utilization_lodm_top
OWN_FLAT_CHECKS := flat_timing_func_SS flat_timing_func_FF flat_timing_shift_SS flat_timing_shift_FF \
  clock_skew_lodm_top
OWN_SIM_CHECKS := scan_shift_lodm_slice scan_shift_lodm_top four_state_lodm_top
OWN_CHECKS := $(OWN_SIM_CHECKS) $(OWN_LEVEL_CHECKS) $(OWN_FLAT_CHECKS)
# The ECO changes only the top's wires: the checks that read the top's layout run again on the ECO's, with
# the ECO's corridor check.
OWN_ECO_CHECKS := $(addsuffix _$(ECO),scan_shift_lodm_top hold_share_lodm_top slvt_share_lodm_top \
  utilization_lodm_top $(OWN_FLAT_CHECKS)) corridor_lodm_top_$(ECO)

.PHONY: signoff own-checks own-checks-eco own-summary $(addprefix own-,$(OWN_CHECKS)) test-own-checks \
  $(addprefix test-own-,flat_timing scan_shift four_state clock_skew hold_share slvt_share utilization)

# $(1) step name, $(2) command. The step's verdict goes into the summary and make goes on.
define signoff_step
	@mkdir -p $(SIGNOFF_LOGS) $(REPORTS)
	@echo "---- $(1)"
	@if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 ; then status=ok ; else status=failed ; fi ; \
	  tail -4 $(SIGNOFF_LOGS)/$(1).log ; \
	  echo "$(1) $$status" >> $(SIGNOFF_SUMMARY)
endef

# Each own check in turn, its report removed first so that no figure of an earlier run is shown.
# $(1) the checks, all of OWN_CHECKS if empty
define run_own_checks
	@mkdir -p $(SIGNOFF_LOGS) $(REPORTS)
	@for check in $(if $(1),$(1),$(OWN_CHECKS)) ; do \
	  echo "---- $$check" ; \
	  rm -f $(REPORTS)/$$check.txt ; \
	  if $(SIGNOFF_MAKE) own-$$check > $(SIGNOFF_LOGS)/$$check.log 2>&1 ; then status=ok ; else status=failed ; fi ; \
	  tail -4 $(SIGNOFF_LOGS)/$$check.log ; \
	  echo "$$check $$status" >> $(SIGNOFF_SUMMARY) ; \
	done
endef

signoff:
	@mkdir -p $(REPORTS) && rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_step,build_lodm_slice,$(SIGNOFF_MAKE) $(SIGNOFF_SLICE_TARGETS))
	$(call signoff_step,signoff_lodm_slice,$(SIGNOFF) run $(SLICE_CONFIG_FILE) $(SIGNOFF_RUN_FLAGS) --out $(SLICE_SIGNOFF))
	$(call signoff_step,build_lodm_top,$(SIGNOFF_MAKE) $(SIGNOFF_TOP_TARGETS))
	$(call signoff_step,signoff_lodm_top,$(SIGNOFF) run $(TOP_CONFIG_FILE) $(SIGNOFF_RUN_FLAGS) --out $(TOP_SIGNOFF))
	$(call signoff_step,stress_bench,$(SIGNOFF_MAKE) test-stress)
	$(call signoff_step,offset_table,$(SIGNOFF_MAKE) $(SIGNOFF_OFFSET_TARGETS))
	$(call run_own_checks)
ifneq ($(ECO),)
	$(call signoff_step,build_lodm_top_$(ECO),$(SIGNOFF_MAKE) eco-top)
	$(call signoff_step,signoff_lodm_top_$(ECO),$(SIGNOFF) run $(ECO_TOP_CONFIG_FILE) $(SIGNOFF_RUN_FLAGS) --out $(ECO_SIGNOFF))
	$(call signoff_step,offset_table_$(ECO),$(SIGNOFF_MAKE) eco-offset-table-top)
	$(call signoff_step,nets_$(ECO),$(SIGNOFF_MAKE) eco-nets-top)
	$(call run_own_checks,$(OWN_ECO_CHECKS))
endif
	@$(SIGNOFF_MAKE) own-summary

# RELEASE RUN
# From a clean checkout: make signoff with the sign-off command at the release bars, then the hand-off views
# with their read-back checks. The command's thread count is pinned so that the run repeats.
RELEASE_SIGNOFF_FLAGS ?= --release -j 12

.PHONY: release
release:
	$(SIGNOFF_MAKE) signoff SIGNOFF_RUN_FLAGS='$(RELEASE_SIGNOFF_FLAGS)'
	$(SIGNOFF_MAKE) handoff

# SUMMARY
# Each step with its verdict, the sign-off command's last line and figures, and each own check's figures. A
# failed own check counts as pending when it ran and missed its target, and signoff/pending has a row with
# its key; a check that could not run stays failed.
export SIGNOFF_FIGURES := import json, sys; report = json.load(open(sys.argv[1])); \
  [print(f"    FIGURE {name} {value}") for name, value in sorted(report.get("figures", {}).items())]

own-summary:
	@echo "==== sign-off summary"
	@test -s $(SIGNOFF_SUMMARY) || { echo "no step has run" ; exit 1 ; }
	@failed=0 ; \
	  while read step status ; do \
	    verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$step.log 2>/dev/null | tail -1) ; \
	    report=$(REPORTS)/$$step.txt ; \
	    if [ $$status = failed ] && grep -q '^MISS' $$report 2>/dev/null && ! grep -q '^FAIL' $$report && \
	      grep -q "^$$step[[:space:]]" $(SIGNOFF_PENDING) ; then \
	      status=pending ; \
	    fi ; \
	    [ $$status = failed ] && failed=$$((failed + 1)) ; \
	    printf '%-24s %-8s %s\n' $$step $$status "$$verdict" ; \
	    if [ -f $(REPORTS)/$$step.txt ] ; then \
	      grep -h '^\(FIGURE\|MISS\|FAIL\)' $(REPORTS)/$$step.txt | sed 's/^/    /' ; \
	    fi ; \
	    json=$(SIGNOFF_OUT)/$${step#signoff_}/report.json ; \
	    if [ $${step%%_*} = signoff ] && [ -f $$json ] ; then \
	      python3 -c "$$SIGNOFF_FIGURES" $$json ; \
	    fi ; \
	  done < $(SIGNOFF_SUMMARY) ; \
	  echo "==== $$failed failed steps" ; \
	  test $$failed -eq 0

# OWN CHECKS ALONE
# All of them on what is built, with the same summary.
own-checks:
	@mkdir -p $(REPORTS) && rm -f $(SIGNOFF_SUMMARY)
	$(call run_own_checks)
	@$(SIGNOFF_MAKE) own-summary

# The same on the ECO's layout, after its sign-off run.
own-checks-eco:
	@mkdir -p $(REPORTS) && rm -f $(SIGNOFF_SUMMARY)
	$(call run_own_checks,$(OWN_ECO_CHECKS))
	@$(SIGNOFF_MAKE) own-summary

# A check of the top's layout on the ECO's: the same target with the ECO's DEF and sign-off run, its reports
# in a folder of their own and then beside the others under the ECO's name.
own-%_$(ECO):
	@mkdir -p $(REPORTS)/$(ECO)
	@$(SIGNOFF_MAKE) own-$* TOP_SIGNOFF=$(ECO_SIGNOFF) OWN_TOP_DEF=$(ECO_DIR)/final.def REPORTS=$(REPORTS)/$(ECO) \
	  OWN_OUT=$(OWN_OUT)/$(ECO) ; status=$$? ; \
	  if [ -f $(REPORTS)/$(ECO)/$*.txt ] ; then cp $(REPORTS)/$(ECO)/$*.txt $(REPORTS)/$*_$(ECO).txt ; fi ; \
	  exit $$status

# LAYOUT OF EACH LEVEL
# The DEF that sign-off judges, with the LEF files that it was made from.
OWN_TECH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_MACRO_LEFS)
OWN_SLICE_LAYOUT = LEVEL=lodm_slice DEF=$(SB)/final.def LEFS='$(OWN_TECH_LEFS)'
OWN_TOP_DEF ?= $(TB)/final.def
OWN_TOP_LAYOUT = LEVEL=lodm_top DEF=$(OWN_TOP_DEF) LEFS='$(OWN_TECH_LEFS) $(SB)/views/lodm_slice.lef'

own-hold_share_lodm_slice:
	$(OWN_SLICE_LAYOUT) LIMIT_PCT=8 REPORT_DIR=$(REPORTS) $(OWN_PNR_CMD) scripts/hold_share.tcl

own-hold_share_lodm_top:
	$(OWN_TOP_LAYOUT) LIMIT_PCT=10 REPORT_DIR=$(REPORTS) $(OWN_PNR_CMD) scripts/hold_share.tcl

own-slvt_share_lodm_slice:
	$(OWN_SLICE_LAYOUT) LIMIT_PCT=28 REPORT_DIR=$(REPORTS) $(OWN_PNR_CMD) scripts/slvt_share.tcl

own-slvt_share_lodm_top:
	$(OWN_TOP_LAYOUT) LIMIT_PCT=28 REPORT_DIR=$(REPORTS) $(OWN_PNR_CMD) scripts/slvt_share.tcl

# The window is the floorplan check's, the start value less 3 to plus 8 points, and it judges the placed
# layout. The final layout's figure is reported beside it.
OWN_SLICE_PLACED = LEVEL=lodm_slice ODB=$(SLICE_RESULTS)/3_place.odb
OWN_TOP_PLACED = LEVEL=lodm_top ODB=$(TOP_RESULTS)/3_place.odb
# A variant sets its own start values.
OWN_SLICE_START_PCT ?= 58
OWN_TOP_START_PCT ?= 52
OWN_SLICE_WINDOW = TARGET_PCT=$(OWN_SLICE_START_PCT) BELOW_PCT=3 ABOVE_PCT=8 REPORT_DIR=$(REPORTS)
OWN_TOP_WINDOW = TARGET_PCT=$(OWN_TOP_START_PCT) BELOW_PCT=3 ABOVE_PCT=8 REPORT_DIR=$(REPORTS)

# $(1) placed layout, $(2) final layout, $(3) window
define own_utilization
	placed=0 ; $(1) $(3) STAGE=placed $(OWN_PNR_CMD) scripts/utilization.tcl || placed=1 ; \
	  $(2) $(3) STAGE=final $(OWN_PNR_CMD) scripts/utilization.tcl && exit $$placed
endef

own-utilization_lodm_slice:
	$(call own_utilization,$(OWN_SLICE_PLACED),$(OWN_SLICE_LAYOUT),$(OWN_SLICE_WINDOW))

own-utilization_lodm_top:
	$(call own_utilization,$(OWN_TOP_PLACED),$(OWN_TOP_LAYOUT),$(OWN_TOP_WINDOW))

# FLAT TIMING AND CLOCK TREE
# The final netlists and parasitics of both sign-off runs, with each partition copy under its instance.
# $(1) SS or FF
own_corner_libs = $(call slice_view_libs,$(1)) $(TOP_MACRO_LIBS)
OWN_FLAT = TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v SLICE_NETLIST=$(SLICE_SIGNOFF)/layout/final.v \
  REPORT_DIR=$(REPORTS)
# The mode's constraint files, as the sign-off configuration lists them.
OWN_SDC_func := constraints/lodm_top.func.sdc
OWN_SDC_shift := constraints/lodm_top.shift.sdc constraints/lodm_top.shift_ports.sdc

# $(1) mode, $(2) corner
own_flat_spef = TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(2).spef SLICE_SPEF=$(SLICE_SIGNOFF)/parasitics/$(2).spef \
  LIBS='$(call own_corner_libs,$(2))' SDC='$(OWN_SDC_$(1))'

# $(1) mode, $(2) corner
define own_flat_timing
	$(OWN_FLAT) $(call own_flat_spef,$(1),$(2)) MODE=$(1) CORNER=$(2) $(OWN_PNR_CMD) scripts/flat_timing.tcl
endef

own-flat_timing_func_SS:
	$(call own_flat_timing,func,SS)

own-flat_timing_func_FF:
	$(call own_flat_timing,func,FF)

own-flat_timing_shift_SS:
	$(call own_flat_timing,shift,SS)

own-flat_timing_shift_FF:
	$(call own_flat_timing,shift,FF)

own-clock_skew_lodm_top:
	$(OWN_FLAT) $(call own_flat_spef,func,SS) OFFSETS=$(TOP_OFFSET_LIST) CORE_INSERTION_PS=595 \
	  SLICE_INSERTION_PS=350 SKEW_PS=100 $(OWN_PNR_CMD) scripts/clock_skew.tcl

# SCAN SHIFT
# The stitched final netlists, with the chain order files that the flows write.
OWN_CELL_MODELS := $(OWN_OUT)/cells/cells.v

$(OWN_CELL_MODELS): tools/own_checks.mk
	$(call own_cell_models,$@)

OWN_SCAN_SLICE = LEVEL=lodm_slice NETLISTS=$(SLICE_SIGNOFF)/layout/final.v CHAIN_FILE=$(SB)/scan_chains.txt \
  MODELS='$(abspath $(OWN_CELL_MODELS))' SIM_CMD=$(OWN_NETLIST_SIM) REPORT_DIR=$(REPORTS)
OWN_SCAN_TOP = LEVEL=lodm_top NETLISTS='$(TOP_SIGNOFF)/layout/final.v $(SLICE_SIGNOFF)/layout/final.v' \
  CHAIN_FILE=$(TB)/scan_chains_tree.txt \
  PARTITIONS='$(foreach slice,0 1 2 3,u_slice$(slice) $(shell expr 3 \* $(slice)) $(SB)/scan_chains.txt)' \
  MODELS='$(abspath $(OWN_CELL_MODELS)) $(abspath rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_32x46.sv)' \
  SIM_CMD=$(OWN_NETLIST_SIM) REPORT_DIR=$(REPORTS)

own-scan_shift_lodm_slice: $(OWN_CELL_MODELS)
	$(OWN_SCAN_SLICE) OUT_DIR=$(OWN_OUT)/scan_shift_lodm_slice tclsh scripts/scan_shift.tcl

own-scan_shift_lodm_top: $(OWN_CELL_MODELS)
	$(OWN_SCAN_TOP) OUT_DIR=$(OWN_OUT)/scan_shift_lodm_top tclsh scripts/scan_shift.tcl

# FOUR-STATE RUN
OWN_FOUR_STATE = DESIGN=$(TOP_DESIGN) MACRO_MODELS='rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_32x46.sv' \
  SIM_CMD='$(OWN_FOUR_STATE_SIM)' REPORT_DIR=$(REPORTS)

own-four_state_lodm_top:
	$(OWN_FOUR_STATE) OUT_DIR=$(OWN_OUT)/four_state tclsh scripts/four_state.tcl

# FAILING CASES
# Each case spoils one input of a check, which must then fail and name the fault given on the case's
# "expect:" line. The reports go to a folder of their own.
CASE_REPORTS := $(OWN_OUT)/cases

# $(1) case folder, $(2) case file ending, $(3) command, which finds the case in $$case and its name in $$name
define expect_failures
	@mkdir -p $(CASE_REPORTS)
	@cases=$$(ls $(1)/*.$(2) 2>/dev/null) ; test -n "$$cases" || { echo "FAIL no case in $(1)" ; exit 1 ; } ; \
	  for case in $$cases ; do \
	    name=$$(basename $$case .$(2)) ; log=$(CASE_REPORTS)/$$name.log ; \
	    expected=$$(sed -n 's/^.*expect: //p' $$case | head -1) ; \
	    if [ -z "$$expected" ] ; then echo "FAIL $$case: no expect line" ; exit 1 ; fi ; \
	    if $(3) > $$log 2>&1 ; then \
	      echo "FAIL $$case: the check passed" ; exit 1 ; \
	    elif ! grep -q "$$expected" $$log ; then \
	      echo "FAIL $$case: no fault '$$expected' in $$log" ; exit 1 ; \
	    else \
	      echo "ok   $$case: $$expected" ; \
	    fi ; \
	  done
endef

test-own-checks: $(addprefix test-own-,flat_timing scan_shift four_state clock_skew hold_share slvt_share utilization)

test-own-hold_share:
	$(call expect_failures,tests/cases/hold_share,tcl,CHECK_MUTATE=$$case $(OWN_SLICE_LAYOUT) LIMIT_PCT=8 \
	  REPORT_DIR=$(CASE_REPORTS) $(OWN_PNR_CMD) scripts/hold_share.tcl)

test-own-slvt_share:
	$(call expect_failures,tests/cases/slvt_share,tcl,CHECK_MUTATE=$$case $(OWN_SLICE_LAYOUT) LIMIT_PCT=28 \
	  REPORT_DIR=$(CASE_REPORTS) $(OWN_PNR_CMD) scripts/slvt_share.tcl)

test-own-utilization:
	$(call expect_failures,tests/cases/utilization,tcl,CHECK_MUTATE=$$case $(OWN_TOP_PLACED) STAGE=placed \
	  TARGET_PCT=52 BELOW_PCT=3 ABOVE_PCT=8 REPORT_DIR=$(CASE_REPORTS) $(OWN_PNR_CMD) scripts/utilization.tcl)

test-own-flat_timing:
	$(call expect_failures,tests/cases/flat_timing,tcl,CHECK_MUTATE=$$case $(OWN_FLAT) REPORT_DIR=$(CASE_REPORTS) \
	  $(call own_flat_spef,func,SS) MODE=func CORNER=SS $(OWN_PNR_CMD) scripts/flat_timing.tcl)

test-own-clock_skew:
	$(call expect_failures,tests/cases/clock_skew,tcl,CHECK_MUTATE=$$case $(OWN_FLAT) REPORT_DIR=$(CASE_REPORTS) \
	  $(call own_flat_spef,func,SS) OFFSETS=$(TOP_OFFSET_LIST) CORE_INSERTION_PS=595 \
	  SLICE_INSERTION_PS=350 SKEW_PS=100 $(OWN_PNR_CMD) scripts/clock_skew.tcl)

test-own-scan_shift: $(OWN_CELL_MODELS)
	$(call expect_failures,tests/cases/scan_shift,tcl,CHECK_MUTATE=$(CURDIR)/$$case $(OWN_SCAN_SLICE) \
	  REPORT_DIR=$(CASE_REPORTS) OUT_DIR=$(CASE_REPORTS)/$$name tclsh scripts/scan_shift.tcl)

test-own-four_state:
	$(call expect_failures,tests/cases/four_state,patch,RTL_PATCH=$$case $(OWN_FOUR_STATE) \
	  REPORT_DIR=$(CASE_REPORTS) OUT_DIR=$(CASE_REPORTS)/$$name tclsh scripts/four_state.tcl)
