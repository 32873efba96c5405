# SLICE BACK END
# Clock tree, repair, routing, fill, the final database and the hand-off views, each stage behind its own
# content key like the stages before it.
SLICE_REPORTS := $(SB)/orfs/reports/asap7/lodm_slice/base
SLICE_LOGS := $(SB)/orfs/logs/asap7/lodm_slice/base
SLICE_SHIFT_SDC ?= constraints/lodm_slice.shift.sdc
SLICE_VIEWS := $(SB)/views
SLICE_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SLICE_BACK_FLOW = $(SLICE_FLOW) SLICE_SHIFT_SDC=$(abspath $(SLICE_SHIFT_SDC))

.PHONY: cts-slice grt-slice route-slice final-slice views-slice path-classes-slice

# CLOCK TREE AND REPAIR
$(SB)/cts.key: $(SB)/place.done FORCE
	$(call content_key,$(SB)/place.key $(SLICE_SHIFT_SDC) tools/slice_cts.mk flow/lodm_slice/cts_setup.tcl \
	  flow/lodm_slice/cts_repair.tcl flow/lodm_slice/reports.tcl)

$(SB)/cts.done: $(SB)/cts.key
	$(SLICE_BACK_FLOW) do-4_1_cts do-4_cts
	cp $(SLICE_REPORTS)/4_cts_summary.rpt $(SLICE_REPORTS)/4_clock_tree.rpt \
	  $(SLICE_REPORTS)/4_clock_tree_repaired.rpt $(SB)/
	@head -8 $(SB)/4_cts_summary.rpt
	@head -6 $(SB)/4_clock_tree_repaired.rpt
	cp $< $@

cts-slice: $(SB)/cts.done

# GLOBAL ROUTE
$(SB)/grt.key: $(SB)/cts.done FORCE
	$(call content_key,$(SB)/cts.key flow/lodm_slice/global_route.tcl)

$(SB)/grt.done: $(SB)/grt.key
	$(SLICE_BACK_FLOW) do-5_1_grt
	cp $(SLICE_REPORTS)/5_grt_summary.rpt $(SLICE_REPORTS)/5_clock_tree.rpt $(SB)/
	@head -8 $(SB)/5_grt_summary.rpt
	@grep -i 'overflow' $(SLICE_LOGS)/5_1_grt.log | tail -3
	cp $< $@

grt-slice: $(SB)/grt.done

# DETAILED ROUTE AND FILLERS
$(SB)/route.key: $(SB)/grt.done FORCE
	$(call content_key,$(SB)/grt.key)

$(SB)/route.done: $(SB)/route.key
	$(SLICE_BACK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@tail -3 $(SLICE_REPORTS)/5_route_drc.rpt 2>/dev/null || true
	cp $< $@

route-slice: $(SB)/route.done

# FINAL DATABASE, DEF AND GDS
# The DEF comes from the layout tool, because the open tools can't read its database.
$(SB)/final.key: $(SB)/route.done FORCE
	$(call content_key,$(SB)/route.key flow/lodm_slice/final_report.tcl)

$(SB)/final.done: $(SB)/final.key
	$(SLICE_BACK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(SLICE_BACK_FLOW) do-gds
	cp $(SLICE_RESULTS)/6_final.def $(SB)/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(SB)/final.gds
	cp $(SLICE_REPORTS)/6_final_summary.rpt $(SLICE_REPORTS)/6_clock_tree.rpt $(SB)/
	@head -8 $(SB)/6_final_summary.rpt
	cp $< $@

final-slice: $(SB)/final.done

# HAND-OFF VIEWS
# One session a corner, from constraint files without port drivers, so that no driver is counted into the
# arcs and each view keeps its own corner's delays. The slow session also writes the abstract LEF.
slice_corner_libs = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLICE_VIEW_CORNERS := slow:SS typical:TT fast:FF

$(SB)/views.key: $(SB)/final.done FORCE
	$(call content_key,$(SB)/final.key $(SLICE_SDC_FILES) $(SLICE_SHIFT_SDC) flow/lodm_slice/abstract.tcl)

$(SLICE_VIEWS)/lodm_slice.lef: $(SB)/views.key
	rm -rf $(SLICE_VIEWS) && mkdir -p $(SLICE_VIEWS)/view_sdc
	for file in $(SLICE_SDC_FILES) ; do \
	  sed '/set_driving_cell/d' $$file > $(SLICE_VIEWS)/view_sdc/$$(basename $$file) ; \
	done
	for pair in $(SLICE_VIEW_CORNERS) ; do \
	  corner=$${pair%%:*} ; kit_corner=$${pair##*:} ; \
	  case $$kit_corner in \
	    SS) libs='$(call slice_corner_libs,SS)' ;; \
	    TT) libs='$(call slice_corner_libs,TT)' ;; \
	    FF) libs='$(call slice_corner_libs,FF)' ;; \
	  esac ; \
	  SLICE_ODB=$(SLICE_RESULTS)/6_final.odb SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
	    VIEW_SDC=$(SLICE_VIEWS)/view_sdc/$(notdir $(SLICE_SDC)) VIEW_LIBS="$$libs" VIEW_DIR=$(SLICE_VIEWS) \
	    VIEW_CORNER=$$corner PLATFORM_DIR=$(SLICE_PLATFORM_DIR) \
	    $(PNR_CMD) -threads $(NUM_CORES) flow/lodm_slice/abstract.tcl > $(SLICE_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_VIEWS)/$$corner.log ; exit 1 ; } ; \
	done
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/lodm_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS)/lodm_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_VIEWS)/lodm_slice.spef
	cp $(SLICE_SDC_FILES) $(SLICE_SHIFT_SDC) $(SLICE_VIEWS)/
	@ls $(SLICE_VIEWS)

views-slice: $(SLICE_VIEWS)/lodm_slice.lef

# WORST PATHS BY CLASS
# As for the top: the routed partition of PATHS_FROM, read only, with this grade's constraints, or another
# database and extraction of it.
PATHS_SLICE := $(abspath $(PATHS_FROM))/lodm_slice
PATHS_SLICE_ODB ?= $(PATHS_SLICE)/orfs/results/asap7/lodm_slice/base/6_final.odb
PATHS_SLICE_SPEF_SS ?= $(PATHS_SLICE)/orfs/results/asap7/lodm_slice/base/6_final.spef
PATHS_SLICE_SPEF_FF ?= $(PATHS_SLICE_SPEF_SS)
PATHS_SLICE_OUT ?= $(SB)/paths

$(PATHS_SLICE_OUT)/paths.key: $(PATHS_SLICE)/final.done FORCE
	$(call content_key,$(PATHS_SLICE_ODB) $(PATHS_SLICE_SPEF_SS) $(PATHS_SLICE_SPEF_FF) $(SLICE_SDC_FILES) \
	  flow/common/path_load.tcl,$(PATHS_TIMER) $(CORE_PERIOD_PS) $(CORE_SETUP_UNCERTAINTY_PS))

$(PATHS_SLICE_OUT)/path_classes.txt: $(PATHS_SLICE_OUT)/paths.key flow/lodm_slice/path_classes.tcl
	ODB=$(PATHS_SLICE_ODB) SDC=$(abspath $(SLICE_SDC)) SLOW_SPEF=$(PATHS_SLICE_SPEF_SS) FAST_SPEF=$(PATHS_SLICE_SPEF_FF) \
	  SLOW_LIBS='$(call slice_corner_libs,SS)' FAST_LIBS='$(call slice_corner_libs,FF)' \
	  $(PATHS_TIMER) -threads $(NUM_CORES) flow/lodm_slice/path_classes.tcl > $(PATHS_SLICE_OUT)/path_classes.log 2>&1 \
	  || { tail $(PATHS_SLICE_OUT)/path_classes.log ; exit 1 ; }
	grep '^paths:' $(PATHS_SLICE_OUT)/path_classes.log > $@
	@cat $@

path-classes-slice: $(PATHS_SLICE_OUT)/path_classes.txt
