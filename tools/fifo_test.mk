# FIFO UNIT TEST
# Runs from the top of the checkout. The clock gate's cell model is read from the kit.

FLOW_HOME ?= /opt/orfs/flow
SIM_EXE ?= $(shell command -v poppy)
VERILATOR_EXE ?= $(shell command -v verilator)
SYNTH_EXE ?= $(shell command -v gatesyn)

FIFO_TEST_MK := $(lastword $(MAKEFILE_LIST))
FIFO_TEST_DEPTHS ?= 8 10 12 14 16
FIFO_TEST_SHORT_DEPTH ?= 5
FIFO_TEST_SEEDS ?= 1 2 3
FIFO_TEST_JOBS ?= 6
FIFO_TEST_OUT ?= build/fifo/test
FIFO_TEST_LIST := tests/fifo/lodm_fifo_tb.f
FIFO_TEST_SOURCES := $(shell cat $(FIFO_TEST_LIST))
FIFO_CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The kit's model has specify blocks that Verilator skips, and the testbench waits on variable delays.
FIFO_VERILATOR_FLAGS := --binary --timing --timescale 1ps/1fs --x-initial unique --top-module lodm_fifo_tb \
  -Wno-SPECIFYIGN -Wno-ZERODLY -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
FIFO_POPPY_FLAGS := -f $(FIFO_TEST_LIST) -v $(FIFO_CELL_MODEL) --timescale 1ps/1fs --top lodm_fifo_tb

FIFO_ALL_DEPTHS := $(FIFO_TEST_DEPTHS) $(FIFO_TEST_SHORT_DEPTH)
FIFO_RESULTS := $(foreach depth,$(FIFO_ALL_DEPTHS),$(FIFO_TEST_OUT)/verilator_$(depth).result \
  $(FIFO_TEST_OUT)/poppy_$(depth).result)

.PHONY: fifo-test fifo-test-runs fifo-synth

fifo-test:
	rm -f $(FIFO_TEST_OUT)/*.result
	$(MAKE) --no-print-directory -f $(FIFO_TEST_MK) -j$(FIFO_TEST_JOBS) fifo-test-runs
	@cat $(FIFO_RESULTS)
	@passed=$$(cat $(FIFO_RESULTS) | grep -c '^PASS') ; failed=$$(cat $(FIFO_RESULTS) | grep -c '^FAIL') ; \
	  echo "fifo: $$passed passed, $$failed failed" ; test $$failed -eq 0

fifo-test-runs: $(FIFO_RESULTS)

# One line per run. A usable depth passes on exit 0. The short depth passes only when its run fails on a
# dropped word, so that the full-rate check is seen to fail.
define fifo_judge
if [ "$(1)" = "$(FIFO_TEST_SHORT_DEPTH)" ] ; then \
  if [ $$status -ne 0 ] && grep -q 'dropped at full rate' $(2) ; then echo "PASS $(3) (drop seen)" ; \
  else echo "FAIL $(3) (no drop seen)" ; fi ; \
else \
  if [ $$status -eq 0 ] && grep -q 'PASS' $(2) ; then echo "PASS $(3)" ; else echo "FAIL $(3), see $(2)" ; fi ; \
fi
endef

$(FIFO_TEST_OUT)/verilator_%/sim: $(FIFO_TEST_SOURCES) $(FIFO_TEST_LIST) $(FIFO_TEST_MK)
	@mkdir -p $(@D)
	$(VERILATOR_EXE) $(FIFO_VERILATOR_FLAGS) -GFIFO_DEPTH=$* --Mdir $(@D) -o sim \
	  $(FIFO_TEST_SOURCES) -v $(FIFO_CELL_MODEL) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log ; exit 1 ; }

$(FIFO_TEST_OUT)/verilator_%.result: $(FIFO_TEST_OUT)/verilator_%/sim
	@rm -f $@
	@for seed in $(FIFO_TEST_SEEDS) ; do \
	  log=$(FIFO_TEST_OUT)/verilator_$*_seed$$seed.log ; \
	  $< +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed > $$log 2>&1 ; status=$$? ; \
	  $(call fifo_judge,$*,$$log,verilator depth $* seed $$seed random start) >> $@ ; \
	done

# Each seed runs twice: in four states from unknown registers, and in two states from a random start.
$(FIFO_TEST_OUT)/poppy_%.result: $(FIFO_TEST_SOURCES) $(FIFO_TEST_LIST) $(FIFO_TEST_MK)
	@mkdir -p $(FIFO_TEST_OUT)
	@rm -f $@
	@for seed in $(FIFO_TEST_SEEDS) ; do \
	  log=$(FIFO_TEST_OUT)/poppy_$*_seed$$seed.log ; \
	  $(SIM_EXE) sim $(FIFO_POPPY_FLAGS) -G FIFO_DEPTH=$* --seed $$seed +seed=$$seed > $$log 2>&1 ; status=$$? ; \
	  $(call fifo_judge,$*,$$log,poppy depth $* seed $$seed unknown start) >> $@ ; \
	  log=$(FIFO_TEST_OUT)/poppy_$*_seed$${seed}_random.log ; \
	  $(SIM_EXE) sim $(FIFO_POPPY_FLAGS) -G FIFO_DEPTH=$* --seed $$seed +seed=$$seed \
	    --two-state=random:$$seed --two-state-module lodm_fifo > $$log 2>&1 ; status=$$? ; \
	  $(call fifo_judge,$*,$$log,poppy depth $* seed $$seed random start) >> $@ ; \
	done

# SYNTHESIS OF THE FIFO ALONE
# Depth 8 at the slice's word width, with the project's libraries and cells barred as in tools/synth.tcl.
FIFO_SYNTH_OUT ?= build/fifo/synth
FIFO_SYNTH_RTL := rtl/lodm_fifo.sv rtl/lodm_sync.sv rtl/lodm_clock_gate.sv
FIFO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FIFO_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(FIFO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(FIFO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(FIFO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(FIFO_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(FIFO_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

fifo-synth:
	@mkdir -p $(FIFO_SYNTH_OUT)
	$(SYNTH_EXE) -e 'read_liberty $(FIFO_LIBS)' \
	  'set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* *_ASAP7_75t_R}' \
	  'read_rtl -top lodm_fifo -parameter FIFO_DEPTH=8 -parameter WIDTH=162 $(FIFO_SYNTH_RTL)' \
	  'set_design_rules -same_polarity' 'set_thread_count 8' 'read_sdc tests/fifo/lodm_fifo.sdc' \
	  'synthesize' 'report_results' 'report_estimate' 'report_cell_usage' \
	  'write_netlist $(FIFO_SYNTH_OUT)/netlist.v' > $(FIFO_SYNTH_OUT)/synth.log 2>&1
	@grep -E 'FLOW-040|^cells|^registers|^area|^worst slack|^Path from' $(FIFO_SYNTH_OUT)/synth.log
	$(SYNTH_EXE) -e 'read_liberty $(FIFO_LIBS)' \
	  'set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* *_ASAP7_75t_R}' \
	  'read_rtl -top lodm_reset_sync rtl/lodm_reset_sync.sv' 'synthesize' 'report_cell_usage' \
	  > $(FIFO_SYNTH_OUT)/reset_sync.log 2>&1
	@grep -E 'DFF' $(FIFO_SYNTH_OUT)/reset_sync.log
