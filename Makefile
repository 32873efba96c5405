FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

NUM_CORES ?= 8

# SPEED GRADE
# GRADE names a faster grade of the same design, whose settings stand in flow/grades (make signoff
# GRADE=g1200). It builds in a folder of its own and is judged by its own sign-off configurations. Without
# GRADE the base grade at 1.125 GHz builds in build.
GRADE ?=
BUILD_DIR := build
CONFIG_SUFFIX :=
TOP_OFFSET_LIST := flow/lodm_top/offsets.txt
TOP_OFFSET_REASONS := flow/lodm_top/offset_reasons.txt
ifneq ($(GRADE),)
include flow/grades/$(GRADE).mk
else
unexport CORE_PERIOD_PS CORE_SETUP_UNCERTAINTY_PS
endif

# VARIANT
# VARIANT names a derivative of the same design on other floorplans, whose settings stand in flow/variants
# (make signoff VARIANT=compact). Like a grade it builds in a folder of its own and is judged by its own
# sign-off configurations. Its settings reach the outlines, which write them into the floorplans' keys.
VARIANT ?=
VARIANT_MK :=
FLOORPLAN_SUFFIX :=
ifneq ($(VARIANT),)
ifneq ($(GRADE),)
$(error a grade and a variant are not built together)
endif
VARIANT_MK := flow/variants/$(VARIANT).mk
include $(VARIANT_MK)
else
unexport SLICE_START_UTILIZATION SLICE_PLACE_DENSITY TOP_START_UTILIZATION TOP_CORE_SHAPE TOP_PIN_HALO \
  TOP_ODD_BANKS TOP_NORTH_PINS TOP_CORRIDOR_TRACKS TOP_PLACE_DENSITY TOP_LOGIC_START_MAX \
  TOP_SLICE_INPUT_HOLD_MARGIN_PS TOP_OFFSET_ROUTE_NETS TOP_OFFSET_ROUTE_PASSES
endif
# The path reports of both levels read the routed layouts of this build, or of another build folder named
# here (a released one timed with this grade's constraints, say), which they only read. PATHS_TIMER can be
# another timer that takes the same scripts.
PATHS_FROM ?= $(BUILD_DIR)
PATHS_TIMER ?= $(PNR_CMD)

SLICE_CONFIG_FILE := signoff/lodm_slice$(CONFIG_SUFFIX).toml
TOP_CONFIG_FILE := signoff/lodm_top$(CONFIG_SUFFIX).toml

# SLICE PARTITION
SLICE_TOP ?= lodm_slice
SLICE_BUILD ?= $(BUILD_DIR)/lodm_slice
SLICE_DESIGN ?= designs/lodm_slice.json
SLICE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN))
# RTL DEFINES
# A derivative's design file may name defines (the low-power derivative's LODM_LOW_POWER). Synthesis, the
# equivalence reference and the own RTL simulations take them from there; the base design files name none.
design_defines = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(1))
SLICE_DEFINES = $(call design_defines,$(SLICE_DESIGN))
SLICE_SDC ?= constraints/lodm_slice.func.sdc
SLICE_SDC_FILES ?= $(SLICE_SDC) constraints/lodm_slice.common.sdc constraints/core_clock.sdc
SLICE_CLOCKS ?= clk_sl clk_core
SLICE_SCAN_OUTPUTS ?= scan_out
FIFO_DEPTH ?=
SLICE_PARAMS = $(if $(FIFO_DEPTH),FIFO_DEPTH=$(FIFO_DEPTH))

SB := $(abspath $(SLICE_BUILD))
SLICE_RESULTS := $(SB)/orfs/results/asap7/lodm_slice/base
SLICE_CONFIG := $(CURDIR)/flow/lodm_slice/config.mk

# The stock flow runs its steps by their do- targets, so that our own content keys decide what is redone.
# Its cells list is given here because the platform overwrites one from the design's configuration.
# RVT is barred as in synthesis, or placement turns half the cells to RVT where slack allows and LVT is no
# longer the main flavour.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
SLICE_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) DESIGN_NAME=$(SLICE_TOP) WORK_HOME=$(SB)/orfs \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  SLICE_BUILD=$(SB) SLICE_NETLIST=$(SB)/synth/netlist.v SLICE_SDC=$(abspath $(SLICE_SDC))

.PHONY: synth-slice place-slice ci-flow equiv-slice check-floorplan test-check-floorplan FORCE
FORCE:

# CONTENT KEYS
# A key file holds digests of a stage's inputs and is rewritten only when they change, so a stage reruns on
# a change of content and never on a touched file. $(1) files, $(2) settings.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) ; echo '$(2)' ; } > $@.$$$$ ; \
	  if cmp -s $@.$$$$ $@ ; then rm $@.$$$$ ; else mv $@.$$$$ $@ ; echo "key changed: $(notdir $@)" ; fi
endef

# SYNTHESIS
$(SB)/synth.key: FORCE
	$(call content_key,$(SLICE_RTL) $(SLICE_SDC_FILES) tools/synth.tcl tools/tools.mk,$(SLICE_TOP) $(SLICE_PARAMS)$(if $(SLICE_DEFINES), defines=$(SLICE_DEFINES)))

$(SB)/synth/netlist.v: $(SB)/synth.key
	@mkdir -p $(SB)/synth
	SYNTH_TOP=$(SLICE_TOP) SYNTH_RTL='$(abspath $(SLICE_RTL))' SYNTH_SDC=$(abspath $(SLICE_SDC)) \
	  SYNTH_OUT=$(SB)/synth SYNTH_PARAMS='$(SLICE_PARAMS)' SYNTH_DEFINES='$(SLICE_DEFINES)' NUM_CORES=$(NUM_CORES) \
	  $(SYNTH_CMD) > $(SB)/synth/synth.log 2>&1 || { tail -20 $(SB)/synth/synth.log ; exit 1 ; }
	cp $(SB)/synth/synth_cells.txt $(SB)/synth_cells.txt
	@cat $(SB)/synth_cells.txt

synth-slice: $(SB)/synth/netlist.v

# FLOORPLAN
$(SB)/outline.mk: $(SB)/synth/netlist.v flow/lodm_slice/outline.tcl $(VARIANT_MK)
	tclsh flow/lodm_slice/outline.tcl $(SB)/synth/cell_area.txt $@

$(SB)/floorplan.key: $(SB)/synth/netlist.v $(SB)/outline.mk FORCE
	$(call content_key,$(SB)/synth.key $(SB)/synth/netlist.v $(SB)/outline.mk $(SLICE_CONFIG) \
	  flow/common/floorplan.tcl flow/common/scan_common.tcl flow/common/tapcell.tcl flow/common/pdn.tcl,$(FLOW_DONT_USE))

$(SB)/floorplan.done: $(SB)/floorplan.key
	mkdir -p $(SLICE_RESULTS)
	cp $(SB)/synth/netlist.v $(SLICE_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(SLICE_SDC))' > $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth do-floorplan
	cp $< $@

# GLOBAL PLACEMENT (the CI flow ends here)
$(SB)/global_place.key: $(SB)/floorplan.done FORCE
	$(call content_key,$(SB)/floorplan.key flow/common/scan_stitch.tcl flow/common/pins.tcl \
	  flow/common/global_place.tcl flow/common/ci_checks.tcl)

$(SB)/global_place.done: $(SB)/global_place.key
	$(SLICE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(SLICE_RESULTS)/3_3_place_gp.def $(SB)/lodm_slice_gp.def
	cp $< $@

ci-flow: $(SB)/global_place.done

# DETAILED PLACEMENT
$(SB)/place.key: $(SB)/global_place.done FORCE
	$(call content_key,$(SB)/global_place.key flow/common/detail_place.tcl flow/common/timing_report.tcl)

$(SB)/place.done: $(SB)/place.key
	$(SLICE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(SLICE_RESULTS)/3_5_place_dp.def $(SB)/lodm_slice_placed.def
	cp $(SB)/orfs/reports/asap7/lodm_slice/base/3_place_setup.rpt $(SB)/place_setup.rpt
	@head -4 $(SB)/place_setup.rpt
	cp $< $@

place-slice: $(SB)/place.done

# EQUIVALENCE
# The last netlist of the CI flow, scan stitched, against the RTL. The checker wants its real folder and
# the inputs one folder below it.
EQUIV_DIR := $(realpath $(dir $(SB)))/$(notdir $(SB))/equiv

$(SB)/equiv.key: $(SB)/global_place.done FORCE
	$(call content_key,$(SB)/global_place.key flow/common/write_netlist.tcl tools/equiv_job.tcl,$(EQUIV_BUDGET_S))

$(SB)/equiv.pass: $(SB)/equiv.key
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(SB)/synth/stages $(EQUIV_DIR)/in/stages
	OUTPUT_PORTS='$(SLICE_SCAN_OUTPUTS)' ODB=$(SLICE_RESULTS)/3_3_place_gp.odb NETLIST=$(EQUIV_DIR)/in/net.v \
	  $(PNR_CMD) flow/common/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1
	$(call equiv_reference,$(EQUIV_DIR),$(SLICE_TOP),$(abspath $(SLICE_RTL)),$(SLICE_PARAMS),$(SLICE_SCAN_OUTPUTS),$(SLICE_DEFINES))
	$(call equiv_run,$(EQUIV_DIR),$(SLICE_TOP),$(SLICE_CLOCKS))
	cp $< $@

equiv-slice: $(SB)/equiv.pass

# FLOORPLAN AND SCAN CHECK
CHECK_DB ?= $(SLICE_RESULTS)/3_3_place_gp.odb

CHECK_SLICE = LEVEL=lodm_slice$(FLOORPLAN_SUFFIX) ODB=$(CHECK_DB) CHAIN_FILE=$(SB)/scan_chains.txt \
  SYNC_FILE=$(SB)/synth/sync_instances.txt FLOW_CONFIG=$(SLICE_CONFIG) OUTLINE=$(SB)/outline.mk \
  $(PNR_CMD) scripts/check_floorplan.tcl

check-floorplan: $(SB)/global_place.done
	$(CHECK_SLICE)

# Each case spoils the placed design in memory, and the check must fail with the fault named in the case.
test-check-floorplan: $(SB)/global_place.done
	@for case in tests/cases/check_floorplan/*.tcl ; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case) ; \
	  if CHECK_MUTATE=$(CURDIR)/$$case $(CHECK_SLICE) > $(SB)/test_$$(basename $$case .tcl).log 2>&1 ; then \
	    echo "FAIL $$case: the check passed" ; exit 1 ; \
	  elif ! grep -q "$$expected" $(SB)/test_$$(basename $$case .tcl).log ; then \
	    echo "FAIL $$case: no fault '$$expected'" ; exit 1 ; \
	  else \
	    echo "ok   $$case: $$expected" ; \
	  fi ; \
	done

# SLICE BACK END
include flow/lodm_slice/backend.mk

# TOP LEVEL
include flow/lodm_top/top.mk

# ECOS ON THE ROUTED TOP
include eco/eco.mk

# CONTINUOUS INTEGRATION
# Four independent chains run side by side: the function checks of both levels; the slice through global
# and detailed placement followed by the top's synthesis, with the early sign-off of both levels, for the base
# grade, ECO 1, the grade and the compact derivative; the low-power derivative's function checks; and its gate
# cases and other checks.
CI_OUT := $(BUILD_DIR)/ci
SIGNOFF ?= signoff

.PHONY: ci ci-function ci-layout ci-unit

# The stock flow's steps must run one at a time, so the chains are plain makes rather than one parallel one.
ci:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1 & function_pid=$$! ; \
	  $(MAKE) --no-print-directory ci-low-power-function > $(CI_OUT)/low_power_function.log 2>&1 & lp_function_pid=$$! ; \
	  $(MAKE) --no-print-directory ci-low-power > $(CI_OUT)/low_power.log 2>&1 & low_power_pid=$$! ; \
	  $(MAKE) --no-print-directory ci-layout ; layout_status=$$? ; \
	  wait $$function_pid ; function_status=$$? ; \
	  wait $$lp_function_pid ; lp_function_status=$$? ; \
	  wait $$low_power_pid ; low_power_status=$$? ; \
	  echo "---- function checks" ; cat $(CI_OUT)/function.log ; \
	  echo "---- low-power derivative, function checks" ; cat $(CI_OUT)/low_power_function.log ; \
	  echo "---- low-power derivative" ; cat $(CI_OUT)/low_power.log ; \
	  echo "ci: layout chain exit $$layout_status, function chain exit $$function_status," \
	    "low-power function chain exit $$lp_function_status, low-power chain exit $$low_power_status" ; \
	  [ $$layout_status -eq 0 ] && [ $$function_status -eq 0 ] && [ $$lp_function_status -eq 0 ] && \
	    [ $$low_power_status -eq 0 ]

ci-unit:
	python3 -m unittest discover -s tests/model -q
	$(MAKE) --no-print-directory -f tools/fifo_test.mk fifo-test

# The function checks of the two levels run side by side; $(1) top, $(2) partition configuration, $(3) name.
define function_checks
	@mkdir -p $(CI_OUT)
	@$(SIGNOFF) run $(2) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice_$(3) \
	    > $(CI_OUT)/slice_$(3).log 2>&1 & slice_pid=$$! ; \
	  $(SIGNOFF) run $(1) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_$(3) ; top_status=$$? ; \
	  wait $$slice_pid ; slice_status=$$? ; \
	  cat $(CI_OUT)/slice_$(3).log ; \
	  [ $$top_status -eq 0 ] && [ $$slice_status -eq 0 ]
endef

ci-function: ci-unit
	$(MAKE) --no-print-directory test-stress
	$(call function_checks,$(TOP_CONFIG_FILE),$(SLICE_CONFIG_FILE),function)

# The low-power derivative's RTL differs from the base grade's: one chain runs the function checks of both of
# its levels as ci-function does, another its gate cases and its lock, design, floorplan and early checks.
.PHONY: ci-low-power ci-low-power-function
ci-low-power:
	$(MAKE) --no-print-directory test-lp-gates VARIANT=lp LP_GATE_JOBS=4
	@for variant in $(CI_LOW_POWER_VARIANTS) ; do \
	  $(MAKE) --no-print-directory ci-variant VARIANT=$$variant NUM_CORES=4 || exit 1 ; \
	done

ci-low-power-function:
	$(MAKE) --no-print-directory test-stress VARIANT=lp
	$(call function_checks,signoff/lodm_top_lp.toml,signoff/lodm_slice_lp.toml,lp_function)

ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equiv-slice check-floorplan test-check-floorplan
	$(SIGNOFF) run $(SLICE_CONFIG_FILE) --early $(SB)/lodm_slice_gp.def --out $(CI_OUT)/slice_early
	$(MAKE) --no-print-directory place-slice synth-top test-floorplan-top
	$(SIGNOFF) run $(TOP_CONFIG_FILE) --early $(TB)/synth/netlist.v --out $(CI_OUT)/top_early
	$(MAKE) --no-print-directory ci-eco
	$(MAKE) --no-print-directory ci-grades
	$(MAKE) --no-print-directory ci-variants

# The ECO's configuration of the grade: its lock and design checks and its early sign-off on the top's
# synthesized netlist. The rest needs the routed top, which CI does not build.
.PHONY: ci-eco
ci-eco:
	$(SIGNOFF) run $(ECO_TOP_CONFIG_FILE) --only lock,design --out $(CI_OUT)/top_$(ECO)_design
	$(SIGNOFF) run $(ECO_TOP_CONFIG_FILE) --early $(TB)/synth/netlist.v --out $(CI_OUT)/top_$(ECO)_early

# Each faster grade: its lock and design checks, and its early sign-off of both levels on the partition's
# global placement and the top's synthesized netlist. Its function is the base grade's, checked above.
CI_GRADES := g1200

.PHONY: ci-grades
ci-grades:
	@for grade in $(CI_GRADES) ; do \
	  $(MAKE) --no-print-directory ci-grade GRADE=$$grade || exit 1 ; \
	done

.PHONY: ci-grade
ci-grade:
	test -n "$(GRADE)"
	$(SIGNOFF) run $(SLICE_CONFIG_FILE) --only lock,design --out $(CI_OUT)/slice_design
	$(SIGNOFF) run $(TOP_CONFIG_FILE) --only lock,design --out $(CI_OUT)/top_design
	$(MAKE) --no-print-directory ci-flow place-slice synth-top
	$(SIGNOFF) run $(SLICE_CONFIG_FILE) --early $(SB)/lodm_slice_gp.def --out $(CI_OUT)/slice_early
	$(SIGNOFF) run $(TOP_CONFIG_FILE) --early $(TB)/synth/netlist.v --out $(CI_OUT)/top_early
	$(MAKE) --no-print-directory ci-eco

# Each variant: its lock and design checks, the partition's floorplan, pin and scan check with its failing
# cases, the top's floorplan with its failing cases, and the early sign-off of both levels on the partition's
# global placement and the top's synthesized netlist. Its function is the base grade's, checked above.
CI_VARIANTS := compact
CI_LOW_POWER_VARIANTS := lp

.PHONY: ci-variants ci-variant
ci-variants:
	@for variant in $(CI_VARIANTS) ; do \
	  $(MAKE) --no-print-directory ci-variant VARIANT=$$variant || exit 1 ; \
	done

ci-variant:
	test -n "$(VARIANT)"
	$(SIGNOFF) run $(SLICE_CONFIG_FILE) --only lock,design --out $(CI_OUT)/slice_design
	$(SIGNOFF) run $(TOP_CONFIG_FILE) --only lock,design --out $(CI_OUT)/top_design
	$(MAKE) --no-print-directory ci-flow check-floorplan test-check-floorplan
	$(SIGNOFF) run $(SLICE_CONFIG_FILE) --early $(SB)/lodm_slice_gp.def --out $(CI_OUT)/slice_early
	$(MAKE) --no-print-directory place-slice synth-top test-floorplan-top test-corridor-straps
	$(SIGNOFF) run $(TOP_CONFIG_FILE) --early $(TB)/synth/netlist.v --out $(CI_OUT)/top_early

# SIGN-OFF
include flow/signoff.mk
include flow/ir_check.mk
include flow/corridor.mk
include tools/lp_gates.mk
include tools/extra_bench.mk
include tools/seed_sweep.mk

# HAND-OFF VIEWS
include flow/handoff.mk

# POWER BY CLASS
include flow/power.mk
