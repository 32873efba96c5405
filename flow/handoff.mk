# HAND-OFF VIEWS
# make handoff takes the views of both levels from their final databases into one folder and reads each of
# them back. The folder follows BUILD_DIR or HANDOFF_DIR. The final stages come first; HANDOFF_STAGES can
# name other prerequisites where the databases are built elsewhere.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HD := $(abspath $(HANDOFF_DIR))
HANDOFF_WORK := $(HD)/work

# TOP LAYOUT
# The top's views come from the ECO's layout (eco/eco.mk): its final database, GDS, netlist, parasitics and
# offset table, the constraint files of its sign-off configuration, and an abstract open over its corridor.
# HANDOFF_TOP_LAYOUT=released writes the released top's views as before. The partition's views are the same
# for both.
HANDOFF_TOP_LAYOUT ?= eco
ifeq ($(HANDOFF_TOP_LAYOUT),eco)
HANDOFF_TOP_DIR := $(ECO_DIR)
HANDOFF_TOP_ODB = $(ECO_RESULTS)/6_final.odb
HANDOFF_TOP_CONFIG_FILE := $(ECO_TOP_CONFIG_FILE)
HANDOFF_CORRIDOR := $(ECO_CORRIDOR)
HANDOFF_STAGES ?= $(SB)/final.done $(SLICE_VIEWS)/lodm_slice.lef $(TB)/final.done $(ECO_DIR)/final.done \
  $(ECO_DIR)/offset_table.txt
else ifeq ($(HANDOFF_TOP_LAYOUT),released)
HANDOFF_TOP_DIR := $(TB)
HANDOFF_TOP_ODB = $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_CONFIG_FILE := $(TOP_CONFIG_FILE)
HANDOFF_CORRIDOR :=
HANDOFF_STAGES ?= $(SB)/final.done $(SLICE_VIEWS)/lodm_slice.lef $(TB)/final.done
else ifeq ($(HANDOFF_TOP_LAYOUT),designed)
# A variant whose floorplan designs the corridor in (flow/variants): its own routed top, with the corridor
# file that its floorplan wrote.
HANDOFF_TOP_DIR := $(TB)
HANDOFF_TOP_ODB = $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_CONFIG_FILE := $(TOP_CONFIG_FILE)
HANDOFF_CORRIDOR := $(TB)/corridor.txt
HANDOFF_STAGES ?= $(SB)/final.done $(SLICE_VIEWS)/lodm_slice.lef $(TB)/final.done $(TB)/offset_table.txt
else
$(error HANDOFF_TOP_LAYOUT is eco, released or designed, not '$(HANDOFF_TOP_LAYOUT)')
endif

# The top's views are written again when the layout they come from changes.
HANDOFF_TOP_KEY := $(HD)/top_layout.key

$(HANDOFF_TOP_KEY): FORCE
	$(call content_key,$(HANDOFF_TOP_CONFIG_FILE) $(HANDOFF_CORRIDOR),$(HANDOFF_TOP_LAYOUT) $(HANDOFF_TOP_DIR))

HANDOFF_CORNERS := slow typical fast
# $(1) slow, typical or fast
handoff_kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# The routed databases and what the back ends wrote from them.
HANDOFF_SLICE_ODB = $(SLICE_RESULTS)/6_final.odb

.PHONY: handoff handoff-views handoff-checks test-handoff-checks

# SDC OF BOTH MODES
# The files that the sign-off configurations name for their modes, with the files that they source.
define HANDOFF_SDC_SCRIPT
import re, sys, tomllib
found = []
for config in sys.argv[1:]:
    for mode in tomllib.load(open(config, "rb")).get("mode", []):
        queue = list(mode["sdc"])
        while queue:
            name = queue.pop(0)
            if name in found:
                continue
            found.append(name)
            text = open(name).read()
            for sourced in re.findall(r"source \[file join \[file dirname \[info script\]\] (\S+)\]", text):
                queue.append(name.rsplit("/", 1)[0] + "/" + sourced)
print(" ".join(found))
endef
export HANDOFF_SDC_SCRIPT
HANDOFF_SDC_SOURCES := $(shell python3 -c "$$HANDOFF_SDC_SCRIPT" $(SLICE_CONFIG_FILE) $(HANDOFF_TOP_CONFIG_FILE))
HANDOFF_SDC := $(addprefix $(HD)/sdc/,$(notdir $(HANDOFF_SDC_SOURCES)))

$(HD)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# VIEWS TAKEN AS THEY ARE
# The top's GDS is the one merged with the partitions; the register files have no layout in the kit. The
# partition's abstract and timing views come from its back end, one session a corner; they stand behind the
# final stages only, since their own target is one of them.
$(HD)/lodm_slice.gds: $(HANDOFF_STAGES) $(SB)/final.gds
	@mkdir -p $(@D)
	cp $(SB)/final.gds $@

$(HD)/lodm_top.gds: $(HANDOFF_STAGES) $(HANDOFF_TOP_KEY) $(HANDOFF_TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_DIR)/final.gds $@

$(HD)/lodm_slice.lef: $(HANDOFF_STAGES)
	@mkdir -p $(@D)
	cp $(SLICE_VIEWS)/lodm_slice.lef $@

$(HD)/lodm_slice_%.lib: $(HANDOFF_STAGES)
	@mkdir -p $(@D)
	cp $(SLICE_VIEWS)/lodm_slice_$*.lib $@

# NETLISTS AND PARASITICS
# The top's netlist holds the partitions as black boxes; the flat one has the partition's module in front.
# The kit's extraction rules hold one process corner, so one SPEF of each level serves SS, TT and FF.
$(HD)/lodm_slice.v: $(HANDOFF_STAGES) $(SLICE_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $(SLICE_RESULTS)/6_final.v $@

$(HD)/lodm_top.v: $(HANDOFF_STAGES) $(HANDOFF_TOP_KEY) $(HANDOFF_TOP_DIR)/final.v
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_DIR)/final.v $@

$(HD)/lodm_top_flat.v: $(HD)/lodm_slice.v $(HD)/lodm_top.v
	cat $^ > $@

$(HD)/lodm_slice.spef: $(HANDOFF_STAGES) $(SLICE_RESULTS)/6_final.spef
	@mkdir -p $(@D)
	cp $(SLICE_RESULTS)/6_final.spef $@

$(HD)/lodm_top.spef: $(HANDOFF_STAGES) $(HANDOFF_TOP_KEY) $(HANDOFF_TOP_DIR)/final.spef
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_DIR)/final.spef $@

# OFFSET TABLE
# Every offset sink of the routed top with its intended and achieved latency at SS and FF.
$(HD)/offset_table.txt: $(HANDOFF_STAGES) $(HANDOFF_TOP_KEY) $(HANDOFF_TOP_DIR)/offset_table.txt
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_DIR)/offset_table.txt $@

# TOP ABSTRACT AND TIMING MODELS
# Written from the routed top, the model one session a corner, because with several corners loaded the fast
# view gets the slow delays. The constraints are the handed-off functional mode's without their port drivers,
# and the model checks read the same files.
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/view_sdc

$(HANDOFF_VIEW_SDC)/%.sdc: $(HD)/sdc/%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

HANDOFF_TOP_VIEW_SDC := $(addprefix $(HANDOFF_VIEW_SDC)/,$(notdir $(TOP_SDC_FILES)))
HANDOFF_SLICE_VIEW_SDC := $(addprefix $(HANDOFF_VIEW_SDC)/,$(notdir $(SLICE_SDC_FILES)))

# $(1) slow, typical or fast
handoff_cell_libs = $(call slice_corner_libs,$(call handoff_kit_corner,$(1))) $(TOP_MACRO_LIBS)
handoff_top_libs = $(call handoff_cell_libs,$(1)) $(HD)/lodm_slice_$(1).lib

# Over the ECO's layout the abstract is open over the corridor, and the crossing report gives its free tracks.
HANDOFF_CORRIDOR_ENV := $(if $(HANDOFF_CORRIDOR),CORRIDOR=$(HANDOFF_CORRIDOR))

$(HD)/lodm_top.lef: $(HANDOFF_STAGES) $(HANDOFF_TOP_KEY) $(HANDOFF_TOP_ODB) flow/handoff/top_views.tcl \
  flow/handoff/keepout.tcl flow/lodm_top/floorplan_plan.tcl eco/corridor.tcl $(HANDOFF_CORRIDOR)
	@mkdir -p $(HANDOFF_WORK)
	TOP_ODB=$(HANDOFF_TOP_ODB) VIEW_LEF=$@ KEEPOUT_REPORT=$(HANDOFF_WORK)/keepout.rpt $(HANDOFF_CORRIDOR_ENV) \
	  $(PNR_CMD) flow/handoff/top_views.tcl > $(HANDOFF_WORK)/lodm_top_lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lodm_top_lef.log ; exit 1 ; }
	@grep '^abstract:' $(HANDOFF_WORK)/lodm_top_lef.log
	@cat $(HANDOFF_WORK)/keepout.rpt

$(HD)/lodm_top_%.lib: $(HANDOFF_STAGES) $(HANDOFF_TOP_KEY) $(HANDOFF_TOP_ODB) $(HD)/lodm_top.spef $(HD)/lodm_slice_%.lib \
  $(HANDOFF_TOP_VIEW_SDC) flow/handoff/top_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	TOP_ODB=$(HANDOFF_TOP_ODB) TOP_SPEF=$(HD)/lodm_top.spef VIEW_SDC=$(HANDOFF_VIEW_SDC)/$(notdir $(TOP_SDC)) \
	  VIEW_LIBS='$(call handoff_top_libs,$*)' VIEW_CORNER=$* VIEW_LIB=$@ \
	  $(PNR_CMD) -threads $(NUM_CORES) flow/handoff/top_views.tcl > $(HANDOFF_WORK)/lodm_top_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lodm_top_$*.log ; exit 1 ; }

# TIMING MODELS OF THE SHIFT MODE
# From the same routed databases, with the constraint files that the sign-off configurations name for the
# shift mode, again without port drivers and one session a corner. The top's partitions are timed by the
# partition's shift views of the same corner.
define HANDOFF_MODE_SDC_SCRIPT
import sys, tomllib
modes = tomllib.load(open(sys.argv[1], "rb")).get("mode", [])
print(" ".join(name for mode in modes if mode["name"] == sys.argv[2] for name in mode["sdc"]))
endef
export HANDOFF_MODE_SDC_SCRIPT
handoff_mode_sdc = $(shell python3 -c "$$HANDOFF_MODE_SDC_SCRIPT" $(1) $(2))
HANDOFF_TOP_SHIFT_SDC := $(addprefix $(HANDOFF_VIEW_SDC)/,$(notdir $(call handoff_mode_sdc,$(HANDOFF_TOP_CONFIG_FILE),shift)))
HANDOFF_SLICE_SHIFT_SDC := $(addprefix $(HANDOFF_VIEW_SDC)/,$(notdir $(call handoff_mode_sdc,$(SLICE_CONFIG_FILE),shift)))

# Static pattern rules, since the functional views' patterns match these names too.
$(HANDOFF_SLICE_SHIFT_SDC) $(HANDOFF_TOP_SHIFT_SDC): $(HANDOFF_VIEW_SDC)/%.sdc: $(HD)/sdc/%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

HANDOFF_SLICE_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HD)/lodm_slice_shift_$(corner).lib)
HANDOFF_TOP_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HD)/lodm_top_shift_$(corner).lib)

$(HANDOFF_SLICE_SHIFT_LIBS): $(HD)/lodm_slice_shift_%.lib: $(HANDOFF_STAGES) $(HANDOFF_SLICE_ODB) $(HD)/lodm_slice.spef $(HANDOFF_SLICE_SHIFT_SDC) \
  $(HANDOFF_SLICE_VIEW_SDC) flow/handoff/slice_views.tcl
	@test -n "$(HANDOFF_SLICE_SHIFT_SDC)" || { echo "handoff: no shift mode in $(SLICE_CONFIG_FILE)" ; exit 1 ; }
	@mkdir -p $(HANDOFF_WORK)
	SLICE_ODB=$(HANDOFF_SLICE_ODB) SLICE_SPEF=$(HD)/lodm_slice.spef VIEW_SDC='$(HANDOFF_SLICE_SHIFT_SDC)' \
	  VIEW_LIBS='$(call handoff_cell_libs,$*)' VIEW_LIBRARY=lodm_slice_shift_$* VIEW_LIB=$@ \
	  $(PNR_CMD) -threads $(NUM_CORES) flow/handoff/slice_views.tcl > $(HANDOFF_WORK)/lodm_slice_shift_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lodm_slice_shift_$*.log ; exit 1 ; }

$(HANDOFF_TOP_SHIFT_LIBS): $(HD)/lodm_top_shift_%.lib: $(HANDOFF_STAGES) $(HANDOFF_TOP_KEY) $(HANDOFF_TOP_ODB) $(HD)/lodm_top.spef $(HD)/lodm_slice_shift_%.lib \
  $(HANDOFF_TOP_SHIFT_SDC) $(HANDOFF_TOP_VIEW_SDC) flow/handoff/top_views.tcl
	@test -n "$(HANDOFF_TOP_SHIFT_SDC)" || { echo "handoff: no shift mode in $(HANDOFF_TOP_CONFIG_FILE)" ; exit 1 ; }
	@mkdir -p $(HANDOFF_WORK)
	TOP_ODB=$(HANDOFF_TOP_ODB) TOP_SPEF=$(HD)/lodm_top.spef VIEW_SDC='$(HANDOFF_TOP_SHIFT_SDC)' \
	  VIEW_LIBS='$(call handoff_cell_libs,$*) $(HD)/lodm_slice_shift_$*.lib' VIEW_CORNER=$* \
	  VIEW_LIBRARY=lodm_top_shift_$* VIEW_LIB=$@ \
	  $(PNR_CMD) -threads $(NUM_CORES) flow/handoff/top_views.tcl > $(HANDOFF_WORK)/lodm_top_shift_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lodm_top_shift_$*.log ; exit 1 ; }

HANDOFF_VIEWS := $(addprefix $(HD)/,lodm_slice.gds lodm_top.gds lodm_slice.lef lodm_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lodm_slice_$(corner).lib lodm_top_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),lodm_slice_shift_$(corner).lib lodm_top_shift_$(corner).lib) \
  lodm_slice.v lodm_top.v lodm_top_flat.v lodm_slice.spef lodm_top.spef offset_table.txt) $(HANDOFF_SDC)

# An empty list of constraint files means that the sign-off configurations could not be read.
handoff-views: $(HANDOFF_VIEWS)
	@test -n "$(HANDOFF_SDC)" || { echo "handoff: no constraint file named in signoff/*.toml" ; exit 1 ; }

# READ-BACK CHECKS
# Each check reads the views in CHECK_VIEWS and writes into CHECK_OUT, so that a failing case can hand it a
# folder with one view spoiled.
CHECK_VIEWS ?= $(HD)
CHECK_OUT ?= $(HD)/checks
HANDOFF_TOLERANCE_PS ?= 5
HANDOFF_CHECKS := gds_lodm_slice gds_lodm_top views_lodm_slice views_lodm_top netlist_lodm_slice netlist_lodm_top netlist_lodm_top_flat \
  $(foreach corner,$(HANDOFF_CORNERS),model_lodm_slice_$(corner) model_lodm_top_$(corner)) \
  $(foreach corner,$(HANDOFF_CORNERS),model_lodm_slice_shift_$(corner) model_lodm_top_shift_$(corner))

HANDOFF_TECH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_MACRO_LEFS)
HANDOFF_CONDITIONS := {SS 0.63 100} {TT 0.70 25} {FF 0.77 0}

# $(1) level, $(2) routed database, $(3) supply layer, $(4) layers to be obstructed, $(5) settings of the
# keep-out. The timing views of both modes are read.
define handoff_check_views
	@mkdir -p $(CHECK_OUT)
	@NAME=$(1) DATABASE=$(2) LEF=$(CHECK_VIEWS)/$(1).lef CELL=$(1) SUPPLY_LAYER=$(3) OBS_LAYERS='$(4)' $(5) \
	  LIBS='{SS $(CHECK_VIEWS)/$(1)_slow.lib} {TT $(CHECK_VIEWS)/$(1)_typical.lib} {FF $(CHECK_VIEWS)/$(1)_fast.lib} \
	    {SS $(CHECK_VIEWS)/$(1)_shift_slow.lib} {TT $(CHECK_VIEWS)/$(1)_shift_typical.lib} {FF $(CHECK_VIEWS)/$(1)_shift_fast.lib}' \
	  CONDITIONS='$(HANDOFF_CONDITIONS)' $(PNR_CMD) scripts/handoff_views_check.tcl > $(CHECK_OUT)/views_$(1).log 2>&1 ; \
	  status=$$? ; grep '^handoff_views_check' $(CHECK_OUT)/views_$(1).log ; \
	  [ $$status -eq 0 ] || { grep -v '^read ' $(CHECK_OUT)/views_$(1).log | tail -5 ; exit 1 ; }
endef

handoff-check-views_lodm_slice:
	$(call handoff_check_views,lodm_slice,$(HANDOFF_SLICE_ODB),M6,M1 M2 M3 M4 M5 M6)

# The top's abstract leaves the monitor keep-out open below M6, with the cell layers, since the layout holds
# no cell there, and over the ECO's layout also the corridor on M6 and M7.
HANDOFF_KEEPOUT_OPEN := LVTN LVTP RVTN RVTP SLVTN SLVTP M1 V1 M2 V2 M3 V3 M4 V4 M5 V5

handoff-check-views_lodm_top:
	$(call handoff_check_views,lodm_top,$(HANDOFF_TOP_ODB),M9,M1 M2 M3 M4 M5 M6 M7 M8 M9,KEEPOUT_FREE_LAYERS='$(HANDOFF_KEEPOUT_OPEN)' $(HANDOFF_CORRIDOR_ENV))

# Connections written by the layout tool from a database or a netlist. $(1) output, $(2) source settings
define handoff_connections
	@LEFS='$(HANDOFF_TECH_LEFS) $(CHECK_VIEWS)/lodm_slice.lef' OUT=$(1) $(2) \
	  $(PNR_CMD) scripts/handoff_connections.tcl > $(1).log 2>&1 || { tail -5 $(1).log ; exit 1 ; }
	@grep '^handoff_connections' $(1).log
endef

# $(1) check name, $(2) netlist dump, $(3) reference dump, $(4) partitions
define handoff_netlist_compare
	@NAME=$(1) NETLIST_DUMP=$(2) REFERENCE=$(3) PARTITIONS='$(4)' tclsh scripts/handoff_netlist_check.tcl
endef

HANDOFF_CONNECTIONS = $(CHECK_OUT)/connections

handoff-check-netlist_lodm_slice:
	@mkdir -p $(HANDOFF_CONNECTIONS)
	$(call handoff_connections,$(HANDOFF_CONNECTIONS)/lodm_slice_db.txt,DATABASE=$(HANDOFF_SLICE_ODB))
	$(call handoff_connections,$(HANDOFF_CONNECTIONS)/lodm_slice_v.txt,TOP=lodm_slice NETLISTS=$(CHECK_VIEWS)/lodm_slice.v)
	$(call handoff_netlist_compare,lodm_slice.v,$(HANDOFF_CONNECTIONS)/lodm_slice_v.txt,$(HANDOFF_CONNECTIONS)/lodm_slice_db.txt,)

handoff-check-netlist_lodm_top:
	@mkdir -p $(HANDOFF_CONNECTIONS)
	$(call handoff_connections,$(HANDOFF_CONNECTIONS)/lodm_top_db.txt,DATABASE=$(HANDOFF_TOP_ODB))
	$(call handoff_connections,$(HANDOFF_CONNECTIONS)/lodm_top_v.txt,TOP=lodm_top NETLISTS=$(CHECK_VIEWS)/lodm_top.v)
	$(call handoff_netlist_compare,lodm_top.v,$(HANDOFF_CONNECTIONS)/lodm_top_v.txt,$(HANDOFF_CONNECTIONS)/lodm_top_db.txt,)

# The flat netlist against the top's database with the partition's joined in under each copy.
HANDOFF_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
HANDOFF_FLAT_PARTITIONS = {$(HANDOFF_CONNECTIONS)/lodm_slice_db.txt $(HANDOFF_SLICES)}

handoff-check-netlist_lodm_top_flat:
	@mkdir -p $(HANDOFF_CONNECTIONS)
	$(call handoff_connections,$(HANDOFF_CONNECTIONS)/lodm_top_db.txt,DATABASE=$(HANDOFF_TOP_ODB))
	$(call handoff_connections,$(HANDOFF_CONNECTIONS)/lodm_slice_db.txt,DATABASE=$(HANDOFF_SLICE_ODB))
	$(call handoff_connections,$(HANDOFF_CONNECTIONS)/lodm_top_flat_v.txt,TOP=lodm_top NETLISTS=$(CHECK_VIEWS)/lodm_top_flat.v)
	$(call handoff_netlist_compare,lodm_top_flat.v,$(HANDOFF_CONNECTIONS)/lodm_top_flat_v.txt,$(HANDOFF_CONNECTIONS)/lodm_top_db.txt,$(HANDOFF_FLAT_PARTITIONS))

# Port slacks of the flat routed design and of its timing model at one corner, under the same port
# constraints, compared port by port. $(1) view, $(2) corner, $(3) netlists, $(4) SPEF files with their
# instances, $(5) constraint files, $(6) cell libraries, $(7) the level's module
define handoff_check_model
	@mkdir -p $(CHECK_OUT)/model_$(1)_$(2)
	@SIDE=flat CORNER=$(2) LIBS='$(6)' NETLISTS='$(3)' TOP=$(7) SPEFS='$(4)' SDC='$(5)' \
	  PORT_SDC=$(CHECK_OUT)/model_$(1)_$(2)/ports.sdc SLACKS=$(CHECK_OUT)/model_$(1)_$(2)/flat.txt \
	  $(PNR_CMD) -threads $(NUM_CORES) scripts/handoff_port_slacks.tcl > $(CHECK_OUT)/model_$(1)_$(2)/flat.log 2>&1 \
	  || { grep -v '^read ' $(CHECK_OUT)/model_$(1)_$(2)/flat.log | tail -5 ; exit 1 ; }
	@SIDE=model CORNER=$(2) LIBS= MODEL_LIB=$(CHECK_VIEWS)/$(1)_$(2).lib NETLIST=$(lastword $(3)) TOP=$(7) \
	  OUT_DIR=$(CHECK_OUT)/model_$(1)_$(2) PORT_SDC=$(CHECK_OUT)/model_$(1)_$(2)/ports.sdc \
	  SLACKS=$(CHECK_OUT)/model_$(1)_$(2)/model.txt \
	  $(PNR_CMD) -threads $(NUM_CORES) scripts/handoff_port_slacks.tcl > $(CHECK_OUT)/model_$(1)_$(2)/model.log 2>&1 \
	  || { grep -v '^read ' $(CHECK_OUT)/model_$(1)_$(2)/model.log | tail -5 ; exit 1 ; }
	@NAME=$(1)_$(2) FLAT=$(CHECK_OUT)/model_$(1)_$(2)/flat.txt MODEL=$(CHECK_OUT)/model_$(1)_$(2)/model.txt \
	  PORT_SDC=$(CHECK_OUT)/model_$(1)_$(2)/ports.sdc TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	  REPORT=$(CHECK_OUT)/model_$(1)_$(2)/compare.rpt tclsh scripts/handoff_model_check.tcl
endef

HANDOFF_TOP_SPEFS = {$(CHECK_VIEWS)/lodm_top.spef {}} $(foreach slice,$(HANDOFF_SLICES),{$(CHECK_VIEWS)/lodm_slice.spef $(slice)})

HANDOFF_TOP_NETLISTS = $(CHECK_VIEWS)/lodm_slice.v $(CHECK_VIEWS)/lodm_top.v
HANDOFF_TOP_MODEL_SDC = $(HANDOFF_VIEW_SDC)/$(notdir $(TOP_SDC))
HANDOFF_SLICE_SPEFS = {$(CHECK_VIEWS)/lodm_slice.spef {}}
HANDOFF_SLICE_MODEL_SDC = $(HANDOFF_VIEW_SDC)/$(notdir $(SLICE_SDC))

handoff-check-model_lodm_top_%: $(HANDOFF_TOP_VIEW_SDC)
	$(call handoff_check_model,lodm_top,$*,$(HANDOFF_TOP_NETLISTS),$(HANDOFF_TOP_SPEFS),$(HANDOFF_TOP_MODEL_SDC),$(call handoff_cell_libs,$*),lodm_top)

handoff-check-model_lodm_slice_%: $(HANDOFF_SLICE_VIEW_SDC)
	$(call handoff_check_model,lodm_slice,$*,$(CHECK_VIEWS)/lodm_slice.v,$(HANDOFF_SLICE_SPEFS),$(HANDOFF_SLICE_MODEL_SDC),$(call handoff_cell_libs,$*),lodm_slice)

# The shift models against flat timing of the shift mode; the partitions of the flat top are their netlists.
handoff-check-model_lodm_top_shift_%: $(HANDOFF_TOP_SHIFT_SDC) $(HANDOFF_TOP_VIEW_SDC)
	$(call handoff_check_model,lodm_top_shift,$*,$(HANDOFF_TOP_NETLISTS),$(HANDOFF_TOP_SPEFS),$(HANDOFF_TOP_SHIFT_SDC),$(call handoff_cell_libs,$*),lodm_top)

handoff-check-model_lodm_slice_shift_%: $(HANDOFF_SLICE_SHIFT_SDC) $(HANDOFF_SLICE_VIEW_SDC)
	$(call handoff_check_model,lodm_slice_shift,$*,$(CHECK_VIEWS)/lodm_slice.v,$(HANDOFF_SLICE_SPEFS),$(HANDOFF_SLICE_SHIFT_SDC),$(call handoff_cell_libs,$*),lodm_slice)

# GDS of each level, read back by KLayout. The register files have no layout in the kit and stand as empty
# cells.
HANDOFF_TOP_BLOCKS := lodm_slice=4 fakeregfile_128x64=16:empty fakeregfile_32x46=4:empty

handoff-check-gds_lodm_slice:
	@python3 scripts/handoff_gds_check.py lodm_slice $(CHECK_VIEWS)/lodm_slice.gds $(CHECK_VIEWS)/lodm_slice.lef

handoff-check-gds_lodm_top:
	@python3 scripts/handoff_gds_check.py lodm_top $(CHECK_VIEWS)/lodm_top.gds $(CHECK_VIEWS)/lodm_top.lef $(HANDOFF_TOP_BLOCKS)

handoff-checks:
	@for check in $(HANDOFF_CHECKS) ; do \
	  echo "---- $$check" ; \
	  $(MAKE) --no-print-directory handoff-check-$$check || exit 1 ; \
	done

# FOLDER
# The views, then every check on them, then a list of the files with their sizes and digests.
handoff: handoff-views
	@echo "handoff: the top's views from the $(HANDOFF_TOP_LAYOUT) layout in $(HANDOFF_TOP_DIR)"
	@$(MAKE) --no-print-directory handoff-checks
	cd $(HD) && sha256sum $(patsubst $(HD)/%,%,$(HANDOFF_VIEWS)) > MANIFEST.sha256
	@ls -l $(HANDOFF_VIEWS) | awk '{print $$5, $$9}'

# FAILING CASES
# Each case copies the folder's views as links, spoils one of them, and names the check that must then
# fail with the fault on its "expect:" line. A case with "needs: corridor" reads the corridor file from
# CORRIDOR; the released top has no corridor, so there it is listed as skipped.
HANDOFF_CASES := $(HD)/cases

test-handoff-checks: handoff-views
	@cases=$$(ls tests/cases/handoff/*.sh 2>/dev/null) ; test -n "$$cases" || { echo "FAIL no case" ; exit 1 ; } ; \
	  for case in $$cases ; do \
	    name=$$(basename $$case .sh) ; folder=$(HANDOFF_CASES)/$$name ; \
	    check=$$(sed -n 's/^# check: //p' $$case) ; expected=$$(sed -n 's/^# expect: //p' $$case) ; \
	    if [ -z "$$check" ] || [ -z "$$expected" ] ; then echo "FAIL $$case: no check or expect line" ; exit 1 ; fi ; \
	    if grep -q '^# needs: corridor' $$case && [ -z "$(HANDOFF_CORRIDOR)" ] ; then \
	      echo "skip $$case: the $(HANDOFF_TOP_LAYOUT) top has no corridor" ; continue ; \
	    fi ; \
	    rm -rf $$folder && mkdir -p $$folder/views ; \
	    for view in $(HANDOFF_VIEWS) ; do ln -s $$view $$folder/views/ ; done ; \
	    CORRIDOR=$(HANDOFF_CORRIDOR) sh $$case $$folder/views || { echo "FAIL $$case: the case did not apply" ; exit 1 ; } ; \
	    if $(MAKE) --no-print-directory handoff-check-$$check CHECK_VIEWS=$$folder/views CHECK_OUT=$$folder/out \
	      > $$folder/check.log 2>&1 ; then \
	      echo "FAIL $$case: $$check passed" ; exit 1 ; \
	    elif ! grep -q "$$expected" $$folder/check.log ; then \
	      echo "FAIL $$case: no fault '$$expected' in $$folder/check.log" ; exit 1 ; \
	    else \
	      echo "ok   $$case: $$check: $$expected" ; \
	    fi ; \
	  done
