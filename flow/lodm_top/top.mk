# TOP LEVEL
TOP_BUILD ?= build/lodm_top
TOP_SDC ?= constraints/lodm_top.func.sdc
TOP_SDC_FILES ?= $(TOP_SDC) $(wildcard constraints/lodm_top.common.sdc)
TOP_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

TB := $(abspath $(TOP_BUILD))
TOP_RESULTS := $(TB)/orfs/results/asap7/lodm_top/base
TOP_REPORTS := $(TB)/orfs/reports/asap7/lodm_top/base
TOP_CONFIG := $(CURDIR)/flow/lodm_top/config.mk
TOP_VIEWS := $(TB)/slice_views
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
TOP_MACRO_LEFS := $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_32x46.lef
TOP_MACRO_LIBS := $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_32x46.lib

# The partition is seen through views of its latest layout; the placed one until it is routed.
SLICE_VIEW_SOURCE ?= $(firstword $(wildcard $(SLICE_RESULTS)/6_final.odb) $(SLICE_RESULTS)/3_place.odb)
# $(1) SS or FF
slice_view_libs = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

TOP_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) DESIGN_NAME=lodm_top WORK_HOME=$(TB)/orfs \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  TOP_BUILD=$(TB) TOP_NETLIST=$(TB)/synth/netlist.v TOP_SDC=$(abspath $(TOP_SDC)) TOP_SLICE_VIEWS=$(TOP_VIEWS)

.PHONY: slice-views synth-top floorplan-top place-top picture-top test-floorplan-top check-floorplan-top \
  test-check-floorplan-top

# SLICE VIEWS
$(TB)/slice_views.key: FORCE
	$(call content_key,$(SLICE_VIEW_SOURCE) $(SLICE_SDC_FILES) flow/lodm_top/slice_abstract.tcl)

# One session a corner; the slow one also writes the LEF.
$(TOP_VIEWS)/lodm_slice.lef: $(TB)/slice_views.key
	@mkdir -p $(TOP_VIEWS)
	SLICE_ODB=$(SLICE_VIEW_SOURCE) SLICE_SDC=$(abspath $(SLICE_SDC)) VIEW_LIBS='$(call slice_view_libs,SS)' \
	  VIEW_DIR=$(TOP_VIEWS) VIEW_CORNER=slow PLATFORM_DIR=$(ASAP7_DIR) \
	  $(PNR_CMD) -threads $(NUM_CORES) flow/lodm_top/slice_abstract.tcl > $(TOP_VIEWS)/slow.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/slow.log ; exit 1 ; }
	SLICE_ODB=$(SLICE_VIEW_SOURCE) SLICE_SDC=$(abspath $(SLICE_SDC)) VIEW_LIBS='$(call slice_view_libs,FF)' \
	  VIEW_DIR=$(TOP_VIEWS) VIEW_CORNER=fast PLATFORM_DIR=$(ASAP7_DIR) \
	  $(PNR_CMD) -threads $(NUM_CORES) flow/lodm_top/slice_abstract.tcl > $(TOP_VIEWS)/fast.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/fast.log ; exit 1 ; }

slice-views: $(TOP_VIEWS)/lodm_slice.lef

# SYNTHESIS
# The slices stay black boxes, timed by their views.
$(TB)/synth.key: $(TOP_VIEWS)/lodm_slice.lef FORCE
	$(call content_key,$(TOP_RTL) $(TOP_SDC_FILES) tools/synth_top.tcl tools/tools.mk $(TOP_VIEWS)/lodm_slice_slow.lib,lodm_top)

$(TB)/synth/netlist.v: $(TB)/synth.key
	@mkdir -p $(TB)/synth
	SYNTH_TOP=lodm_top SYNTH_RTL='$(abspath $(TOP_RTL))' SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_OUT=$(TB)/synth \
	  SYNTH_PARAMS= SYNTH_BLOCKS=lodm_slice SYNTH_MACRO_LIBS='$(TOP_MACRO_LIBS) $(TOP_VIEWS)/lodm_slice_slow.lib' \
	  LIB_DIR=$(ASAP7_LIB_DIR) SYNTH_SDC_PROC_DIR=$(SDC_PROC_DIR) NUM_CORES=$(NUM_CORES) \
	  $(SYNTH_EXE) $(TOOLS_DIR)/synth_top.tcl > $(TB)/synth/synth.log 2>&1 || { tail -20 $(TB)/synth/synth.log ; exit 1 ; }
	@cat $(TB)/synth/synth_cells.txt

synth-top: $(TB)/synth/netlist.v

# FLOORPLAN
# The outline is derived from the synthesized area, the register files and the partition views.
$(TB)/outline.mk: $(TB)/synth/netlist.v flow/lodm_top/outline.tcl
	tclsh flow/lodm_top/outline.tcl $(TB)/synth/cell_area.txt $(TB)/synth/netlist.v $@ \
	  $(TOP_VIEWS)/lodm_slice.lef $(TOP_MACRO_LEFS) | tee $(TB)/outline.log

$(TB)/floorplan.key: $(TB)/synth/netlist.v $(TB)/outline.mk FORCE
	$(call content_key,$(TB)/synth.key $(TB)/synth/netlist.v $(TB)/outline.mk $(TOP_CONFIG) \
	  flow/lodm_top/floorplan_plan.tcl flow/lodm_top/macro_place.tcl flow/lodm_top/floorplan_check.tcl \
	  flow/lodm_top/pdn.tcl flow/common/floorplan.tcl flow/common/scan_common.tcl \
	  flow/common/tapcell.tcl,$(FLOW_DONT_USE))

$(TB)/floorplan.done: $(TB)/floorplan.key
	mkdir -p $(TOP_RESULTS)
	cp $(TB)/synth/netlist.v $(TOP_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(TOP_SDC))' > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	cp $< $@

floorplan-top: $(TB)/floorplan.done

# PLACEMENT
$(TB)/global_place.key: $(TB)/floorplan.done FORCE
	$(call content_key,$(TB)/floorplan.key flow/lodm_top/pins.tcl flow/lodm_top/scan_stitch.tcl \
	  flow/lodm_top/global_place.tcl flow/lodm_top/path_report.tcl flow/common/ci_checks.tcl \
	  flow/common/timing_report.tcl)

$(TB)/global_place.done: $(TB)/global_place.key
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

$(TB)/place.key: $(TB)/global_place.done FORCE
	$(call content_key,$(TB)/global_place.key flow/lodm_top/detail_place.tcl)

$(TB)/place.done: $(TB)/place.key
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP_RESULTS)/3_5_place_dp.def $(TB)/lodm_top_placed.def
	cp $(TOP_REPORTS)/3_place_setup.rpt $(TOP_REPORTS)/3_place_stages.rpt $(TB)/
	@head -14 $(TB)/3_place_setup.rpt
	@grep '^STAGE' $(TB)/3_place_stages.rpt
	cp $< $@

place-top: $(TB)/place.done

# PICTURE
# The layout tool draws none, so the open one reads the placed DEF.
PICTURE_LEF_FILES = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_MACRO_LEFS) \
  $(TOP_VIEWS)/lodm_slice.lef

$(TB)/place.png: $(TB)/place.done flow/lodm_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(strip $(PICTURE_LEF_FILES))' \
	  PICTURE_DEF=$(TB)/lodm_top_placed.def PICTURE=$@ \
	  openroad -exit -no_splash flow/lodm_top/picture.tcl > $(TB)/picture.log 2>&1 || { tail $(TB)/picture.log ; exit 1 ; }

picture-top: $(TB)/place.png

# FLOORPLAN CHECK CASES
# Each case spoils the placed floorplan in memory; the check must refuse it with the fault named in the case.
test-floorplan-top: $(TB)/floorplan.done
	@for case in tests/cases/floorplan_top/*.tcl ; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case) ; \
	  log=$(TB)/test_$$(basename $$case .tcl).log ; \
	  if ODB=$(TOP_RESULTS)/2_2_floorplan_macro.odb CASE=$(CURDIR)/$$case \
	    $(PNR_CMD) flow/lodm_top/floorplan_case.tcl > $$log 2>&1 ; then \
	    echo "FAIL $$case: the floorplan check passed" ; exit 1 ; \
	  elif ! grep -q "$$expected" $$log ; then \
	    echo "FAIL $$case: no fault '$$expected'" ; exit 1 ; \
	  else \
	    echo "ok   $$case: $$expected" ; \
	  fi ; \
	done

# FLOORPLAN AND SCAN CHECK OF THE PLACED TOP
CHECK_TOP = ODB=$(TOP_RESULTS)/3_place.odb CHAIN_FILE=$(TB)/scan_chains.txt SYNC_FILE=$(TB)/synth/sync_instances.txt \
  FLOW_CONFIG=$(TOP_CONFIG) OUTLINE=$(TB)/outline.mk TOP_PARTITION_CHANNEL=12.0 $(PNR_CMD) scripts/check_floorplan_top.tcl

check-floorplan-top: $(TB)/place.done
	$(CHECK_TOP)

test-check-floorplan-top: $(TB)/place.done
	@for case in tests/cases/check_floorplan_top/*.tcl ; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case) ; \
	  log=$(TB)/test_$$(basename $$case .tcl).log ; \
	  if CHECK_MUTATE=$(CURDIR)/$$case $(CHECK_TOP) > $$log 2>&1 ; then \
	    echo "FAIL $$case: the check passed" ; exit 1 ; \
	  elif ! grep -q "$$expected" $$log ; then \
	    echo "FAIL $$case: no fault '$$expected'" ; exit 1 ; \
	  else \
	    echo "ok   $$case: $$expected" ; \
	  fi ; \
	done
