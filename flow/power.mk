# POWER BY CLASS AND BY UNIT
# An analysis beside the sign-off, of what is built in this folder: the power of the routed top and its
# partitions by class and by unit, from the sign-off's per-instance tables at the workload, and from a
# simulation of the routed netlists in the locked bench over the whole workload run and over its traffic
# window (make power-classes VARIANT=compact). make power-classes-signoff gives the sign-off's column alone.
include tools/power.mk

POWER_OUT := $(BUILD_DIR)/power
POWER_REPORT := $(REPORTS)/power_classes.txt
POWER_SIGNOFF_REPORT := $(REPORTS)/power_classes_signoff.txt

# INPUTS
# The routed netlists and extracted parasitics of both levels, the timer's slow libraries and the
# functional mode's constraints, as the sign-off's power step takes its corner.
POWER_TOP_NETLIST := $(TB)/final.v
POWER_TOP_SPEF := $(TB)/final.spef
POWER_SLICE_NETLIST := $(SLICE_RESULTS)/6_final.v
POWER_SLICE_SPEF := $(SLICE_RESULTS)/6_final.spef
POWER_LIBS = $(call slice_view_libs,SS) $(TOP_MACRO_LIBS)
POWER_SDC := constraints/lodm_top.func.sdc
POWER_LIMITS := signoff/lodm_top$(CONFIG_SUFFIX).limits.toml
POWER_LAYOUT := $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_SLICE_NETLIST) $(POWER_SLICE_SPEF)
POWER_SIGNOFF_FILES := $(TOP_SIGNOFF)/report.json $(TOP_SIGNOFF)/power/instances.tsv \
  $(TOP_SIGNOFF)/activity/activity.tcl $(SLICE_SIGNOFF)/report.json $(SLICE_SIGNOFF)/power/instances.tsv

# The bench as the design file names it, on the workload run with the first clock's period last, as the
# sign-off runs it.
design_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(2))' $(1))
POWER_DUT = $(call design_field,$(TOP_DESIGN),d["top"])
POWER_BENCH_TOP = $(call design_field,$(TOP_DESIGN),d["bench"]["top"])
POWER_BENCH_FILES = $(call design_field,$(TOP_DESIGN)," ".join(d["bench"]["files"]))
POWER_PLUSARGS = +test=workload +period_ns=$(call design_field,$(TOP_DESIGN),d["clocks"][0]["period_ns"])
POWER_MACRO_MODELS := rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_32x46.sv

.PHONY: power-classes power-classes-signoff power-inputs

# A missing input is not built here: the analysis reads the layouts and sign-off runs as they are.
power-inputs:
	@for file in $(POWER_LAYOUT) $(if $(SIGNOFF_ONLY),,$(POWER_MACRO_MODELS)) $(POWER_SIGNOFF_FILES) ; do \
	  test -s $$file || { echo "power: FAIL no $$file; build and sign off this folder first" ; exit 1 ; } ; \
	done

# CLASSES
POWER_FLAT = LIBS='$(POWER_LIBS)' TOP_NETLIST=$(POWER_TOP_NETLIST) SLICE_NETLIST=$(POWER_SLICE_NETLIST) \
  TOP_SPEF=$(POWER_TOP_SPEF) SLICE_SPEF=$(POWER_SLICE_SPEF) SDC='$(POWER_SDC)' SAIF_SCOPE=$(POWER_SAIF_SCOPE)

$(POWER_OUT)/classes/classes.tsv: $(POWER_LAYOUT) scripts/power_flat.tcl scripts/flat_load.tcl
	@mkdir -p $(@D)
	$(POWER_FLAT) OUT_DIR=$(@D) $(POWER_PNR_CMD) scripts/power_flat.tcl > $(@D)/power_flat.log 2>&1 || \
	  { tail -20 $(@D)/power_flat.log ; exit 1 ; }
	@grep '^power_flat: cells' $(@D)/power_flat.log

# ACTIVITY
# The whole run first, whose log gives the traffic window; one simulation of the top at a time.
POWER_SIM_INPUTS = NETLISTS='$(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST)' CELL_MODELS=$(OWN_CELL_MODELS) \
  MACRO_MODELS='$(POWER_MACRO_MODELS)' BENCH_TOP=$(POWER_BENCH_TOP) BENCH_FILES='$(POWER_BENCH_FILES)' \
  PLUSARGS='$(POWER_PLUSARGS)' SCOPE=$(POWER_SIM_SCOPE)

$(POWER_OUT)/whole/figures.txt: $(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST) $(OWN_CELL_MODELS) $(POWER_MACRO_MODELS) \
  tools/power_activity.tcl tools/power.mk
	$(POWER_SIM_INPUTS) SPAN=whole OUT_DIR=$(@D) $(POWER_ACTIVITY)

$(POWER_OUT)/window/figures.txt: $(POWER_OUT)/whole/figures.txt
	$(POWER_SIM_INPUTS) SPAN=window WHOLE_FIGURES=$< OUT_DIR=$(@D) $(POWER_ACTIVITY)

# POWER PER INSTANCE
$(POWER_OUT)/%/instances.tsv: $(POWER_OUT)/%/figures.txt $(POWER_OUT)/classes/classes.tsv
	$(POWER_FLAT) SAIF=$(@D)/activity.saif OUT_DIR=$(@D) $(POWER_PNR_CMD) scripts/power_flat.tcl \
	  > $(@D)/power_flat.log 2>&1 || { tail -20 $(@D)/power_flat.log ; exit 1 ; }
	@grep '^power_flat: pins' $(@D)/power_flat.log

# TABLES
POWER_TALLY = CLASSES=$(POWER_OUT)/classes/classes.tsv MACRO_LIBS='$(TOP_MACRO_LIBS)' LIMITS=$(POWER_LIMITS) \
  SIGNOFF_TOP_TABLE=$(TOP_SIGNOFF)/power/instances.tsv SIGNOFF_SLICE_TABLE=$(SLICE_SIGNOFF)/power/instances.tsv \
  SIGNOFF_TOP_ACTIVITY=$(TOP_SIGNOFF)/activity/activity.tcl SIGNOFF_TOP_REPORT=$(TOP_SIGNOFF)/report.json \
  SIGNOFF_SLICE_REPORT=$(SLICE_SIGNOFF)/report.json

# $(1) span, $(2) its column in the tables
power_span = $(2)_TABLE=$(POWER_OUT)/$(1)/instances.tsv $(2)_PINS=$(POWER_OUT)/$(1)/macro_pins.tsv \
  $(2)_ANNOTATION=$(POWER_OUT)/$(1)/annotation.txt $(2)_FIGURES=$(POWER_OUT)/$(1)/figures.txt

power-classes-signoff:
	@$(MAKE) --no-print-directory power-inputs SIGNOFF_ONLY=1
	@$(MAKE) --no-print-directory $(POWER_OUT)/classes/classes.tsv
	$(POWER_TALLY) REPORT=$(POWER_SIGNOFF_REPORT) tclsh scripts/power_classes.tcl
	@cat $(POWER_SIGNOFF_REPORT)

power-classes:
	@$(MAKE) --no-print-directory power-inputs
	@$(MAKE) --no-print-directory $(OWN_CELL_MODELS) $(POWER_OUT)/classes/classes.tsv
	@$(MAKE) --no-print-directory $(POWER_OUT)/whole/instances.tsv
	@$(MAKE) --no-print-directory $(POWER_OUT)/window/instances.tsv
	$(POWER_TALLY) $(call power_span,whole,RUN) $(call power_span,window,WINDOW) REPORT=$(POWER_REPORT) \
	  tclsh scripts/power_classes.tcl
	@cat $(POWER_REPORT)
