# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE TOOLS
SYNTH_EXE := $(shell command -v gatesyn)
PNR_EXE := $(shell command -v laypnr)
SIM_EXE := $(shell command -v poppy)
EQUIV_EXE := $(shell command -v eqcheck)

TOOLS_DIR := $(CURDIR)/tools
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The synthesis script takes its inputs from the environment: SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_OUT,
# SYNTH_PARAMS, SYNTH_DEFINES, SYNTH_SDC_PROC_DIR, LIB_DIR and NUM_CORES.
SDC_PROC_DIR ?= /opt/signoff
SYNTH_CMD = LIB_DIR=$(ASAP7_LIB_DIR) SYNTH_SDC_PROC_DIR=$(SDC_PROC_DIR) $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# The layout tool runs the stock flow's steps and our own scripts.
PNR_CMD = $(PNR_EXE) -exit -no_splash

# EQUIVALENCE
# Reference from the RTL with the scan outputs removed, then the job file for the checker.
# $(1) work folder, $(2) top, $(3) RTL files, $(4) parameters, $(5) ports left out, $(6) defines.
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

define equiv_reference
	$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -G ,$(4)) $(addprefix -D ,$(6)) \
	  $(addprefix --remove-port ,$(5)) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3)
endef

define equiv_run
	tclsh $(TOOLS_DIR)/equiv_job.tcl $(1)/job.yaml $(2) "$(3)" "$(EQUIV_LIBS)" "$(EQUIV_BUDGET_S)" "$(NUM_CORES)"
	cd $(1) && $(EQUIV_EXE) --config job.yaml
endef

EQUIV_BUDGET_S ?= 1800
