export PLATFORM = asap7
export DESIGN_NICKNAME = lodm_top
export DESIGN_NAME ?= lodm_top

TOP_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
FLOW_COMMON := $(TOP_FLOW_DIR)../common

# LIBRARIES
# LVT comes first, so flops, clock buffers and taps are LVT. Timing is at SS. The register files have a
# typical view only; the slice partitions are seen through the views of their own layout.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
  $(TOP_SLICE_VIEWS)/lodm_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
  $(TOP_SLICE_VIEWS)/lodm_slice_slow.lib

# SYNTHESIS
# The netlist comes from our own synthesis step, which top.mk runs.
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export FLOW_SDC_SOURCE = $(TOP_SDC)

# FLOORPLAN
# The outline comes from the synthesized area (outline.tcl). Flops become scan flops after the floorplan;
# the keep-out, the partitions and the register files are placed by macro_place.tcl and checked before the
# taps go in.
include $(TOP_BUILD)/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)floorplan_check.tcl
export MACRO_PLACE_HALO = 0.5 0.5
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PINS
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)pins.tcl

# SCAN
# Four chains on the core clock and one on the APB clock, on scan ports 12 to 16. The partitions' chains
# reach their own ports through the netlist.
export SCAN_EXCLUDE_FILE = $(TOP_BUILD)/synth/sync_instances.txt
export SCAN_CHAIN_FILE = $(TOP_BUILD)/scan_chains.txt
export TOP_SCAN_CHAINS = 12:clk_core 13:clk_core 14:clk_core 15:clk_core 16:clk_apb
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)scan_stitch.tcl

# PLACEMENT
# A variant's outline may name a density of its own (above its minimum feasible density).
export PLACE_DENSITY = $(or $(TOP_PLACE_DENSITY),0.60)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)detail_place.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE, REPAIR, ROUTING AND FINAL
# The stages from the clock tree on take their settings from back_end.mk. Only the make targets of those
# stages set TOP_BACK_END, so the placed design never depends on them.
ifeq ($(TOP_BACK_END),1)
include $(TOP_FLOW_DIR)back_end.mk
endif
