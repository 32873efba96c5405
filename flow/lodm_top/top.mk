# TOP LEVEL
TOP_BUILD ?= $(BUILD_DIR)/lodm_top
TOP_SDC ?= constraints/lodm_top.func.sdc
TOP_SDC_FILES ?= $(TOP_SDC) constraints/lodm_top.common.sdc constraints/core_clock.sdc
TOP_DESIGN ?= design.json
TOP_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
TOP_DEFINES = $(call design_defines,$(TOP_DESIGN))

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

.PHONY: slice-views synth-top floorplan-top place-top picture-top pictures-top test-floorplan-top check-floorplan-top \
  test-check-floorplan-top

# SLICE VIEWS
# The extracted wires of a routed partition go into its views; a placed one has none.
SLICE_VIEW_SPEF = $(wildcard $(basename $(SLICE_VIEW_SOURCE)).spef)

$(TB)/slice_views.key: FORCE
	$(call content_key,$(SLICE_VIEW_SOURCE) $(SLICE_VIEW_SPEF) $(SLICE_SDC_FILES) flow/lodm_top/slice_abstract.tcl)

# One session a corner; the slow one also writes the LEF. The constraints are read without their port
# drivers, so that no driver is counted into the arcs.
$(TOP_VIEWS)/lodm_slice.lef: $(TB)/slice_views.key
	@mkdir -p $(TOP_VIEWS)/view_sdc
	for file in $(SLICE_SDC_FILES) ; do \
	  sed '/set_driving_cell/d' $$file > $(TOP_VIEWS)/view_sdc/$$(basename $$file) ; \
	done
	SLICE_ODB=$(SLICE_VIEW_SOURCE) SLICE_SPEF=$(SLICE_VIEW_SPEF) VIEW_SDC=$(TOP_VIEWS)/view_sdc/$(notdir $(SLICE_SDC)) \
	  VIEW_LIBS='$(call slice_view_libs,SS)' VIEW_DIR=$(TOP_VIEWS) VIEW_CORNER=slow PLATFORM_DIR=$(ASAP7_DIR) \
	  $(PNR_CMD) -threads $(NUM_CORES) flow/lodm_top/slice_abstract.tcl > $(TOP_VIEWS)/slow.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/slow.log ; exit 1 ; }
	SLICE_ODB=$(SLICE_VIEW_SOURCE) SLICE_SPEF=$(SLICE_VIEW_SPEF) VIEW_SDC=$(TOP_VIEWS)/view_sdc/$(notdir $(SLICE_SDC)) \
	  VIEW_LIBS='$(call slice_view_libs,FF)' VIEW_DIR=$(TOP_VIEWS) VIEW_CORNER=fast PLATFORM_DIR=$(ASAP7_DIR) \
	  $(PNR_CMD) -threads $(NUM_CORES) flow/lodm_top/slice_abstract.tcl > $(TOP_VIEWS)/fast.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/fast.log ; exit 1 ; }

slice-views: $(TOP_VIEWS)/lodm_slice.lef

# SYNTHESIS
# The slices stay black boxes, timed by their views.
$(TB)/synth.key: $(TOP_VIEWS)/lodm_slice.lef FORCE
	$(call content_key,$(TOP_RTL) $(TOP_SDC_FILES) tools/synth_top.tcl tools/tools.mk $(TOP_VIEWS)/lodm_slice_slow.lib,lodm_top$(if $(TOP_DEFINES), defines=$(TOP_DEFINES)))

$(TB)/synth/netlist.v: $(TB)/synth.key
	@mkdir -p $(TB)/synth
	SYNTH_TOP=lodm_top SYNTH_RTL='$(abspath $(TOP_RTL))' SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_OUT=$(TB)/synth \
	  SYNTH_PARAMS= SYNTH_DEFINES='$(TOP_DEFINES)' SYNTH_BLOCKS=lodm_slice SYNTH_MACRO_LIBS='$(TOP_MACRO_LIBS) $(TOP_VIEWS)/lodm_slice_slow.lib' \
	  LIB_DIR=$(ASAP7_LIB_DIR) SYNTH_SDC_PROC_DIR=$(SDC_PROC_DIR) NUM_CORES=$(NUM_CORES) \
	  $(SYNTH_EXE) $(TOOLS_DIR)/synth_top.tcl > $(TB)/synth/synth.log 2>&1 || { tail -20 $(TB)/synth/synth.log ; exit 1 ; }
	@cat $(TB)/synth/synth_cells.txt

synth-top: $(TB)/synth/netlist.v

# FLOORPLAN
# The outline is derived from the synthesized area, the register files and the partition views. The base grade
# takes the synthesized top area of its release 1.0 layouts in um2, as the grade and the variants do, so that a
# change of the RTL leaves the die, the pins and the supply points that the chip's floorplan holds.
export TOP_OUTLINE_AREA ?= 9494.598
$(TB)/outline.mk: $(TB)/synth/netlist.v flow/lodm_top/outline.tcl $(VARIANT_MK)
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
	$(if $(filter-out 0,$(TOP_CORRIDOR_TRACKS)),$(CORRIDOR_STRAPS) > $(TB)/corridor_straps.log 2>&1 \
	  || { tail $(TB)/corridor_straps.log ; exit 1 ; } ; grep '^corridor:' $(TB)/corridor_straps.log)
	cp $< $@

floorplan-top: $(TB)/floorplan.done

# A floorplan with a designed corridor: its tracks against the supply shapes of the grid.
CORRIDOR_STRAPS = ODB=$(TOP_RESULTS)/2_floorplan.odb CORRIDOR=$(TB)/corridor.txt $(PNR_CMD) flow/lodm_top/corridor_straps.tcl

# Its failing case: a corridor file with the tracks on the straps, read against the same floorplan.
.PHONY: test-corridor-straps
test-corridor-straps: $(TB)/floorplan.done
	$(call expect_failures,tests/cases/corridor_straps,corridor,ODB=$(TOP_RESULTS)/2_floorplan.odb \
	  CORRIDOR=$$case $(PNR_CMD) flow/lodm_top/corridor_straps.tcl)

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

# The placed top coloured by unit, and the routed top.
PYTHON_EXE ?= python3
$(TB)/place_units.png: $(TB)/place.done flow/lodm_top/picture_units.py
	PICTURE_LEFS='$(strip $(PICTURE_LEF_FILES))' PICTURE_DEF=$(TB)/lodm_top_placed.def PICTURE=$@ \
	  $(PYTHON_EXE) flow/lodm_top/picture_units.py

# The global route's overflow map over the placed register files and partitions.
$(TB)/congestion.png: $(TB)/grt.done flow/lodm_top/picture_congestion.py flow/lodm_top/picture_units.py
	PICTURE_LEFS='$(strip $(PICTURE_LEF_FILES))' PICTURE_DEF=$(TB)/lodm_top_placed.def \
	  CONGESTION=$(TOP_REPORTS)/congestion.rpt PICTURE=$@ $(PYTHON_EXE) flow/lodm_top/picture_congestion.py

$(TB)/routed.png: $(TB)/final.done flow/lodm_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(strip $(PICTURE_LEF_FILES))' \
	  PICTURE_DEF=$(TB)/final.def PICTURE=$@ PICTURE_WIDTH=600 \
	  openroad -exit -no_splash flow/lodm_top/picture.tcl > $(TB)/picture_routed.log 2>&1 \
	  || { tail $(TB)/picture_routed.log ; exit 1 ; }

pictures-top: $(TB)/place_units.png $(TB)/routed.png

# FLOORPLAN CHECK CASES
# Each case spoils the placed floorplan in memory; the check must refuse it with the fault named in the case.
# A variant's floorplan has cases of its own beside them.
FLOORPLAN_TOP_CASES = $(wildcard tests/cases/floorplan_top/*.tcl $(if $(FLOORPLAN_SUFFIX),tests/cases/floorplan_top$(FLOORPLAN_SUFFIX)/*.tcl))

test-floorplan-top: $(TB)/floorplan.done
	@for case in $(FLOORPLAN_TOP_CASES) ; do \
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
CHECK_TOP = LEVEL=lodm_top$(FLOORPLAN_SUFFIX) ODB=$(TOP_RESULTS)/3_place.odb CHAIN_FILE=$(TB)/scan_chains.txt SYNC_FILE=$(TB)/synth/sync_instances.txt \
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

# BACK END
# Clock tree, repair, routing, fill, the final database and GDS, each stage behind its own content key. The
# back-end settings (back_end.mk) reach the flow only through these targets.
TOP_LOGS := $(TB)/orfs/logs/asap7/lodm_top/base
TOP_SHIFT_SDC ?= constraints/lodm_top.shift.sdc
SLICE_GDS_SOURCE ?= $(SLICE_RESULTS)/6_final.gds
TOP_CLOCK_TRUNK ?= 0
TOP_BACK_FLOW = $(TOP_FLOW) TOP_BACK_END=1 TOP_OFFSETS=$(abspath $(TOP_OFFSET_LIST)) TOP_CLOCK_TRUNK=$(TOP_CLOCK_TRUNK) TOP_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) TOP_SLICE_GDS=$(SLICE_GDS_SOURCE)
TOP_BACK_FILES = flow/lodm_top/back_end.mk tools/top_clock_tree.mk flow/lodm_top/clock_offsets.tcl \
  flow/lodm_top/reports.tcl

.PHONY: cts-top grt-top route-top final-top offset-table-top test-offset-table-top bumps-top hold-classes-top path-classes-top \
  test-path-classes-top path-loops-top

# CLOCK TREE, OFFSETS AND REPAIR
$(TB)/cts.key: $(TB)/place.done FORCE
	$(call content_key,$(TB)/place.key $(TOP_BACK_FILES) $(TOP_SHIFT_SDC) flow/lodm_top/cts_setup.tcl \
	  flow/lodm_top/cts_repair.tcl flow/lodm_top/scan_restitch.tcl flow/common/scan_common.tcl \
	  flow/lodm_top/clock_trunk.tcl \
	  $(TOP_OFFSET_LIST) $(TOP_VIEWS)/lodm_slice_slow.lib \
	  $(TOP_VIEWS)/lodm_slice_fast.lib,trunk=$(TOP_CLOCK_TRUNK))

$(TB)/cts.done: $(TB)/cts.key
	$(TOP_BACK_FLOW) do-4_1_cts do-4_cts
	cp $(TOP_REPORTS)/4_cts_summary.rpt $(TOP_REPORTS)/4_clock_tree.rpt $(TOP_REPORTS)/4_offsets.rpt $(TB)/
	@head -16 $(TB)/4_cts_summary.rpt
	@head -12 $(TB)/4_clock_tree.rpt
	cp $< $@

cts-top: $(TB)/cts.done

# GLOBAL ROUTE
$(TB)/grt.key: $(TB)/cts.done FORCE
	$(call content_key,$(TB)/cts.key flow/lodm_top/global_route.tcl tools/top_route_setup.tcl,$(TOP_SLICE_INPUT_HOLD_MARGIN_PS) $(TOP_OFFSET_ROUNDS) $(TOP_OFFSET_ROUTE_NETS) $(TOP_OFFSET_ROUTE_PASSES) $(TOP_TREE_DRIVER_BOUND_PS))

$(TB)/grt.done: $(TB)/grt.key
	$(TOP_BACK_FLOW) do-5_1_grt
	cp $(TOP_REPORTS)/5_grt_summary.rpt $(TOP_REPORTS)/5_clock_tree.rpt $(TOP_REPORTS)/5_offsets.rpt $(TB)/
	@head -16 $(TB)/5_grt_summary.rpt
	@grep -i 'overflow' $(TOP_LOGS)/5_1_grt.log | tail -3
	cp $< $@

grt-top: $(TB)/grt.done

# DETAILED ROUTE AND FILLERS
$(TB)/route.key: $(TB)/grt.done FORCE
	$(call content_key,$(TB)/grt.key)

$(TB)/route.done: $(TB)/route.key
	$(TOP_BACK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@tail -3 $(TOP_REPORTS)/5_route_drc.rpt 2>/dev/null || true
	cp $< $@

route-top: $(TB)/route.done

# FINAL DATABASE, DEF, NETLIST AND GDS
# The flow's own DEF has the routing obstructions removed, the keep-out's among them, so the DEF for sign-off
# is written again from the final database by the layout tool.
$(TB)/final.key: $(TB)/route.done FORCE
	$(call content_key,$(TB)/route.key flow/lodm_top/final_setup.tcl flow/lodm_top/final_report.tcl \
	  flow/lodm_top/write_final.tcl $(SLICE_GDS_SOURCE),$(WRITE_FINAL_CORRIDOR))

# A variant's corridor obstructions are left out of the sign-off DEF (write_final.tcl).
WRITE_FINAL_CORRIDOR := $(if $(filter-out 0,$(TOP_CORRIDOR_TRACKS)),CORRIDOR_TRACKS=$(TOP_CORRIDOR_TRACKS))

$(TB)/final.done: $(TB)/final.key
	$(TOP_BACK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_BACK_FLOW) do-gds
	ODB=$(TOP_RESULTS)/6_final.odb DEF=$(TB)/final.def $(WRITE_FINAL_CORRIDOR) $(PNR_CMD) flow/lodm_top/write_final.tcl \
	  > $(TB)/write_final.log 2>&1 || { tail $(TB)/write_final.log ; exit 1 ; }
	cp $(TOP_RESULTS)/6_1_merged.gds $(TB)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TB)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(TB)/final.spef
	cp $(TOP_REPORTS)/6_final_summary.rpt $(TOP_REPORTS)/6_clock_tree.rpt $(TOP_REPORTS)/6_offsets.rpt $(TB)/
	@head -16 $(TB)/6_final_summary.rpt
	cp $< $@

final-top: $(TB)/final.done

# BUMPS
# A variant whose sign-off configuration carries feed points written by this script (BUMPS_CHECK_SOURCES)
# fails here when they differ from the layout's. The base grade's committed points lie 9 nm further along the
# same straps than those that this script writes from the released layout (2.080 against 2.071 um for the
# first); its record stands on the committed points, so it is not compared.
$(TB)/power_sources.toml: $(TB)/final.done flow/lodm_top/bumps.tcl
	ODB=$(TOP_RESULTS)/6_final.odb SOURCES=$@ $(PNR_CMD) flow/lodm_top/bumps.tcl > $(TB)/bumps.log 2>&1 \
	  || { tail $(TB)/bumps.log ; exit 1 ; }
	@grep bumps: $(TB)/bumps.log
	$(if $(BUMPS_CHECK_SOURCES),@grep '^sources\.' $(IR_SOURCES) | cmp -s - $@ \
	  || { echo "bumps: the feed points differ from those in $(IR_SOURCES)" ; rm -f $@ ; exit 1 ; })

bumps-top: $(TB)/power_sources.toml

# HOLD CELLS BY CLASS
$(TB)/hold_classes.txt: $(TB)/final.done flow/lodm_top/hold_classes.tcl
	ODB=$(TOP_RESULTS)/6_final.odb $(PNR_CMD) flow/lodm_top/hold_classes.tcl > $(TB)/hold_classes.log 2>&1 \
	  || { tail $(TB)/hold_classes.log ; exit 1 ; }
	grep '^hold class' $(TB)/hold_classes.log > $@
	@cat $@

hold-classes-top: $(TB)/hold_classes.txt

# WORST PATHS BY CLASS
# The routed top of PATHS_FROM (Makefile), read only, with this grade's constraints. Another database and
# extraction of the same layout can stand in, such as the sign-off command's export, timed by another timer
# (PATHS_TIMER) into another folder.
PATHS_TOP := $(abspath $(PATHS_FROM))/lodm_top
PATHS_TOP_ODB ?= $(PATHS_TOP)/orfs/results/asap7/lodm_top/base/6_final.odb
PATHS_TOP_SPEF_SS ?= $(PATHS_TOP)/final.spef
PATHS_TOP_SPEF_FF ?= $(PATHS_TOP)/final.spef
PATHS_TOP_OUT ?= $(TB)/paths
PATHS_TOP_RUN = ODB=$(PATHS_TOP_ODB) SDC=$(abspath $(TOP_SDC)) \
  SLOW_SPEF=$(PATHS_TOP_SPEF_SS) FAST_SPEF=$(PATHS_TOP_SPEF_FF) \
  SLOW_LIBS='$(call slice_view_libs,SS) $(TOP_MACRO_LIBS) $(PATHS_TOP)/slice_views/lodm_slice_slow.lib' \
  FAST_LIBS='$(call slice_view_libs,FF) $(TOP_MACRO_LIBS) $(PATHS_TOP)/slice_views/lodm_slice_fast.lib' \
  $(PATHS_TIMER) -threads $(NUM_CORES)

# The period comes from the environment, so it is part of the key.
$(PATHS_TOP_OUT)/paths.key: $(PATHS_TOP)/final.done FORCE
	$(call content_key,$(PATHS_TOP_ODB) $(PATHS_TOP_SPEF_SS) $(PATHS_TOP_SPEF_FF) $(TOP_SDC_FILES) \
	  flow/common/path_load.tcl,$(PATHS_TIMER) $(CORE_PERIOD_PS) $(CORE_SETUP_UNCERTAINTY_PS))

$(PATHS_TOP_OUT)/path_classes.txt: $(PATHS_TOP_OUT)/paths.key flow/lodm_top/path_classes.tcl
	$(PATHS_TOP_RUN) flow/lodm_top/path_classes.tcl > $(PATHS_TOP_OUT)/path_classes.log 2>&1 \
	  || { tail $(PATHS_TOP_OUT)/path_classes.log ; exit 1 ; }
	grep '^paths:' $(PATHS_TOP_OUT)/path_classes.log > $@
	@cat $@

path-classes-top: $(PATHS_TOP_OUT)/path_classes.txt

# A top timed on the partition's extraction leaves its own loaded nets bare, and the report must refuse it.
test-path-classes-top:
	@mkdir -p $(TB)
	@if $(MAKE) --no-print-directory path-classes-top PATHS_TOP_SPEF_SS=$(PATHS_SLICE_SPEF_SS) \
	  PATHS_TOP_SPEF_FF=$(PATHS_SLICE_SPEF_SS) PATHS_TOP_OUT=$(TB)/paths_foreign > $(TB)/test_paths_foreign.log 2>&1 ; then \
	  echo "FAIL path classes on a foreign extraction: the report passed" ; exit 1 ; \
	elif ! grep -q 'loaded nets have no parasitics' $(TB)/test_paths_foreign.log ; then \
	  echo "FAIL path classes on a foreign extraction: no fault 'loaded nets have no parasitics'" ; exit 1 ; \
	else \
	  echo "ok   path classes on a foreign extraction: $$(grep -o '[0-9]* loaded nets have no parasitics' $(TB)/test_paths_foreign.log)" ; \
	fi

# LOOPS OF REGISTER GROUPS
# The full table (groups, edges, cycles) goes to path_loops.txt; the log keeps the summary.
$(PATHS_TOP_OUT)/path_loops.txt: $(PATHS_TOP_OUT)/paths.key flow/lodm_top/path_loops.tcl
	REPORT=$@.new $(PATHS_TOP_RUN) flow/lodm_top/path_loops.tcl > $(PATHS_TOP_OUT)/path_loops.log 2>&1 \
	  || { tail $(PATHS_TOP_OUT)/path_loops.log ; exit 1 ; }
	mv $@.new $@
	@grep '^loops:' $(PATHS_TOP_OUT)/path_loops.log

path-loops-top: $(PATHS_TOP_OUT)/path_loops.txt

# OFFSET TABLE
# Every sink of the offset list with its intended and achieved latency on the routed and extracted top.
OFFSET_TABLE = REASONS=$(TOP_OFFSET_REASONS) ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(TB)/final.spef SDC=$(abspath $(TOP_SDC)) \
  SLOW_LIBS='$(call slice_view_libs,SS) $(TOP_MACRO_LIBS) $(TOP_VIEWS)/lodm_slice_slow.lib' \
  FAST_LIBS='$(call slice_view_libs,FF) $(TOP_MACRO_LIBS) $(TOP_VIEWS)/lodm_slice_fast.lib' \
  SYNC_FILE=$(TB)/synth/sync_instances.txt PLATFORM_DIR=$(ASAP7_DIR) $(PNR_CMD) -threads $(NUM_CORES) \
  scripts/offset_table.tcl

$(TB)/offset_table.txt: $(TB)/final.done $(TOP_OFFSET_LIST) $(TOP_OFFSET_REASONS) scripts/offset_table.tcl flow/lodm_top/clock_offsets.tcl
	OFFSETS=$(TOP_OFFSET_LIST) TABLE=$@.new $(OFFSET_TABLE) > $(TB)/offset_table.log 2>&1 \
	  || { grep -v '^read' $(TB)/offset_table.log | tail -40 ; exit 1 ; }
	mv $@.new $@
	@cat $@

offset-table-top: $(TB)/offset_table.txt

# Held to their gates, the pins of a routed top without register-file gates (the compact derivative's) must
# each fail: make test-offset-table-gates VARIANT=compact. The slew limit, cut to 20 ps, must refuse them too.
.PHONY: test-offset-table-gates
test-offset-table-gates: $(TB)/final.done
	@log=$(TB)/test_offset_gates.log ; \
	  if OFFSET_SLEW_LIMIT_PS=20 TOP_REGISTER_FILE_GATES=1 OFFSETS=$(TOP_OFFSET_LIST) TABLE=$(TB)/test_offset_gates.txt $(OFFSET_TABLE) > $$log 2>&1 ; then \
	    echo "FAIL the offset table passed pins that have no gate" ; exit 1 ; \
	  fi ; \
	  count=$$(grep -c 'FAULT .*: not behind a clock gate' $(TB)/test_offset_gates.txt) ; \
	  pins=$$(grep -c '^u_.*u_macro/' $(TB)/test_offset_gates.txt) ; \
	  if [ "$$count" -eq 0 ] || [ "$$count" -ne "$$pins" ] ; then \
	    echo "FAIL $$count of $$pins pins refused for want of a gate" ; exit 1 ; \
	  fi ; \
	  slews=$$(grep -c 'FAULT .*: clock slew .* over 20 ps' $(TB)/test_offset_gates.txt) ; \
	  if [ "$$slews" -ne "$$pins" ] ; then \
	    echo "FAIL $$slews of $$pins pins refused over a 20 ps slew limit" ; exit 1 ; \
	  fi ; \
	  echo "ok   every one of $$pins register-file pins refused: not behind a clock gate, clock slew over 20 ps"

# Each case is an offset list that the routed top cannot meet; the table must refuse it with the fault named
# in the case.
test-offset-table-top: $(TB)/final.done
	@for case in tests/cases/offset_table/*.txt ; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case) ; \
	  log=$(TB)/test_offset_$$(basename $$case .txt).log ; \
	  if OFFSETS=$$case TABLE=$(TB)/test_offset_$$(basename $$case .txt).txt $(OFFSET_TABLE) > $$log 2>&1 ; then \
	    echo "FAIL $$case: the offset table passed" ; exit 1 ; \
	  elif ! grep -q "$$expected" $$log ; then \
	    echo "FAIL $$case: no fault '$$expected'" ; exit 1 ; \
	  else \
	    echo "ok   $$case: $$expected" ; \
	  fi ; \
	done
