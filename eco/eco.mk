# ECOS ON THE ROUTED TOP
# An ECO is a scripted stage on the routed top of the grade being built, in a folder of its own beside it
# (build/lodm_top/eco1, build/g1200/lodm_top/eco1). It never changes the released stages: their keys and
# results stay as they are, and the ECO starts from their final DEF.
#
# ECO 1, the monitor's corridor (metal only): the nets with a shape in the corridor (eco/eco1.corridor) are
# routed again in a scratch session where every other net is held as fixed wiring and the corridor's tracks
# are obstructions; their new wiring is spliced into the released DEF; the flow's last steps (report,
# extraction, GDS) run on the result as a flow variant of its own; the sign-off DEF is written as for the
# released top.
ECO ?= eco1
ECO_DIR := $(TB)/$(ECO)
ECO_RESULTS := $(TB)/orfs/results/asap7/lodm_top/$(ECO)
ECO_REPORTS := $(TB)/orfs/reports/asap7/lodm_top/$(ECO)
ECO_CORRIDOR := eco/$(ECO).corridor
ECO_TOP_CONFIG_FILE := signoff/lodm_top$(CONFIG_SUFFIX)_$(ECO).toml
# The router's thread count is pinned, so that the ECO repeats exactly.
ECO_THREADS := 8
ECO_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_MACRO_LEFS) \
  $(TOP_VIEWS)/lodm_slice.lef

.PHONY: eco-top eco-route-top eco-offset-table-top eco-nets-top eco-pictures-top test-eco-corridor

# REROUTE
$(ECO_DIR)/reroute.key: $(TB)/final.done FORCE
	$(call content_key,$(TB)/final.def $(ECO_CORRIDOR) $(ECO_LEFS) eco/corridor.tcl eco/reroute.tcl \
	  tools/eco_route.tcl,threads=$(ECO_THREADS) M2-M7 M4-M7 M6-M7)

$(ECO_DIR)/reroute.done: $(ECO_DIR)/reroute.key
	LEFS='$(ECO_LEFS)' DEF=$(TB)/final.def CORRIDOR=$(ECO_CORRIDOR) OUT_NETS=$(ECO_DIR)/nets.txt \
	  OUT_DRC=$(ECO_DIR)/route_drc.rpt OUT_DEF=$(ECO_DIR)/routed.def SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
	  OUT_LENGTHS=$(ECO_DIR)/lengths.txt ECO_CLOCK_LAYERS=M6-M7 \
	  ECO_ROUTE_TCL=$(TOOLS_DIR)/eco_route.tcl $(PNR_CMD) -threads $(ECO_THREADS) eco/reroute.tcl \
	  > $(ECO_DIR)/reroute.log 2>&1 || { tail -20 $(ECO_DIR)/reroute.log ; exit 1 ; }
	@grep '^eco:' $(ECO_DIR)/reroute.log
	python3 eco/splice.py $(TB)/final.def $(ECO_DIR)/routed.def $(ECO_DIR)/nets.txt $(ECO_DIR)/spliced.def
	cp $< $@

eco-route-top: $(ECO_DIR)/reroute.done

# FINAL DATABASE, DEF, NETLIST AND GDS OF THE ECO
# The spliced DEF becomes the filled database of the ECO's flow variant, with the released constraints;
# the flow's final report, extraction and GDS merge follow, and the sign-off DEF is written from its final
# database as for the released top.
ECO_FLOW = $(TOP_BACK_FLOW) FLOW_VARIANT=$(ECO)

$(ECO_DIR)/final.key: $(ECO_DIR)/reroute.done FORCE
	$(call content_key,$(ECO_DIR)/reroute.key $(ECO_DIR)/spliced.def eco/eco_db.tcl $(TB)/final.key)

$(ECO_DIR)/final.done: $(ECO_DIR)/final.key
	mkdir -p $(ECO_RESULTS)
	LEFS='$(ECO_LEFS)' DEF=$(ECO_DIR)/spliced.def ODB=$(ECO_RESULTS)/6_1_fill.odb $(PNR_CMD) eco/eco_db.tcl \
	  > $(ECO_DIR)/eco_db.log 2>&1 || { tail $(ECO_DIR)/eco_db.log ; exit 1 ; }
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds
	ODB=$(ECO_RESULTS)/6_final.odb DEF=$(ECO_DIR)/final.def $(PNR_CMD) flow/lodm_top/write_final.tcl \
	  > $(ECO_DIR)/write_final.log 2>&1 || { tail $(ECO_DIR)/write_final.log ; exit 1 ; }
	cp $(ECO_RESULTS)/6_1_merged.gds $(ECO_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/final.spef
	cp $(ECO_REPORTS)/6_final_summary.rpt $(ECO_REPORTS)/6_clock_tree.rpt $(ECO_REPORTS)/6_offsets.rpt $(ECO_DIR)/
	@head -16 $(ECO_DIR)/6_final_summary.rpt
	cp $< $@

eco-top: $(ECO_DIR)/final.done

# OFFSET TABLE OF THE ECO
# The released offset list and reasons on the ECO's routed and extracted top: a rerouted clock wire moves
# latencies.
ECO_OFFSET_TABLE = REASONS=$(TOP_OFFSET_REASONS) ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_DIR)/final.spef \
  SDC=$(abspath $(TOP_SDC)) \
  SLOW_LIBS='$(call slice_view_libs,SS) $(TOP_MACRO_LIBS) $(TOP_VIEWS)/lodm_slice_slow.lib' \
  FAST_LIBS='$(call slice_view_libs,FF) $(TOP_MACRO_LIBS) $(TOP_VIEWS)/lodm_slice_fast.lib' \
  SYNC_FILE=$(TB)/synth/sync_instances.txt PLATFORM_DIR=$(ASAP7_DIR) $(PNR_CMD) -threads $(NUM_CORES) \
  scripts/offset_table.tcl

$(ECO_DIR)/offset_table.txt: $(ECO_DIR)/final.done $(TOP_OFFSET_LIST) $(TOP_OFFSET_REASONS) scripts/offset_table.tcl \
  flow/lodm_top/clock_offsets.tcl
	OFFSETS=$(TOP_OFFSET_LIST) TABLE=$@.new $(ECO_OFFSET_TABLE) > $(ECO_DIR)/offset_table.log 2>&1 \
	  || { grep -v '^read' $(ECO_DIR)/offset_table.log | tail -40 ; exit 1 ; }
	mv $@.new $@
	@cat $@

eco-offset-table-top: $(ECO_DIR)/offset_table.txt

# CORRIDOR CHECK
# The ECO's own target on its sign-off DEF: at least tracks_min free M6 and M7 tracks over the corridor.
ECO_CORRIDOR_CHECK = $(PYTHON_EXE) eco/corridor_check.py $(ECO_CORRIDOR)

own-corridor_lodm_top_$(ECO):
	@mkdir -p $(REPORTS)
	$(ECO_CORRIDOR_CHECK) $(ECO_DIR)/final.def $(REPORTS)/corridor_lodm_top_$(ECO).txt $(ECO_LEFS)

# Each case writes a layout from the released one (RELEASED_DEF) or the ECO's (ECO_DEF) into its second
# argument; the check must refuse it with the fault on the case's "expect:" line.
test-eco-corridor:
	$(call expect_failures,tests/cases/corridor,sh,RELEASED_DEF=$(TB)/final.def ECO_DEF=$(ECO_DIR)/final.def \
	  sh $$case $(CASE_REPORTS)/$$name.def && $(ECO_CORRIDOR_CHECK) $(CASE_REPORTS)/$$name.def \
	  $(CASE_REPORTS)/$$name.txt $(ECO_LEFS))

# NETS OF THE CORRIDOR, BEFORE AND AFTER
# Each net that the ECO routed again, timed on the released and on the ECO's layout with the sign-off
# command's extraction at SS and FF (its runs of both configurations must have been made).
ECO_NETS_TIMING = SDC=$(abspath $(TOP_SDC)) CORRIDOR=$(ECO_CORRIDOR) NETS_IN=$(ECO_DIR)/nets.txt \
  SLOW_LIBS='$(call slice_view_libs,SS) $(TOP_MACRO_LIBS) $(TOP_VIEWS)/lodm_slice_slow.lib' \
  FAST_LIBS='$(call slice_view_libs,FF) $(TOP_MACRO_LIBS) $(TOP_VIEWS)/lodm_slice_fast.lib' \
  $(PNR_CMD) -threads $(NUM_CORES) eco/corridor_nets.tcl

eco-nets-top: $(ECO_DIR)/final.done
	ODB=$(TOP_RESULTS)/6_final.odb SLOW_SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef FAST_SPEF=$(TOP_SIGNOFF)/parasitics/FF.spef \
	  TABLE=$(ECO_DIR)/nets_before.txt NETS=$(ECO_DIR)/nets_before.list $(ECO_NETS_TIMING) \
	  > $(ECO_DIR)/nets_before.log 2>&1 || { tail $(ECO_DIR)/nets_before.log ; exit 1 ; }
	ODB=$(ECO_RESULTS)/6_final.odb SLOW_SPEF=$(ECO_SIGNOFF)/parasitics/SS.spef FAST_SPEF=$(ECO_SIGNOFF)/parasitics/FF.spef \
	  TABLE=$(ECO_DIR)/nets_after.txt NETS=$(ECO_DIR)/nets_after.list $(ECO_NETS_TIMING) \
	  > $(ECO_DIR)/nets_after.log 2>&1 || { tail $(ECO_DIR)/nets_after.log ; exit 1 ; }
	@cat $(ECO_DIR)/nets_before.txt $(ECO_DIR)/nets_after.txt

# PICTURES OF THE CORRIDOR
# The released and the ECO's layout, where the corridor's tracks cross over the keep-out and where the M6
# tracks meet the east edge.
ECO_PICTURES := $(foreach layout,released $(ECO),$(foreach window,cross east,$(ECO_DIR)/corridor_$(layout)_$(window).png))

$(ECO_DIR)/corridor_released_%.png: $(TB)/final.done eco/picture.py $(ECO_CORRIDOR)
	$(PYTHON_EXE) eco/picture.py $(ECO_CORRIDOR) $(TB)/final.def $@ $* $(ECO_LEFS) > $@.log 2>&1 || { tail $@.log ; exit 1 ; }

$(ECO_DIR)/corridor_$(ECO)_%.png: $(ECO_DIR)/final.done eco/picture.py $(ECO_CORRIDOR)
	$(PYTHON_EXE) eco/picture.py $(ECO_CORRIDOR) $(ECO_DIR)/final.def $@ $* $(ECO_LEFS) > $@.log 2>&1 || { tail $@.log ; exit 1 ; }

eco-pictures-top: $(ECO_PICTURES)
