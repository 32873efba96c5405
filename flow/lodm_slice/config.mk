export PLATFORM = asap7
export DESIGN_NICKNAME = lodm_slice
export DESIGN_NAME ?= lodm_slice

FLOW_COMMON := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../common

# LIBRARIES
# LVT comes first, so flops, clock buffers and taps are LVT. Timing is at SS.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# SYNTHESIS
# The netlist comes from our own synthesis step, which the top-level Makefile runs.
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(SLICE_SDC)
export FLOW_SDC_SOURCE = $(SLICE_SDC)

# FLOORPLAN
# The outline comes from the synthesized area (outline.tcl).
include $(SLICE_BUILD)/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL = $(FLOW_COMMON)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SUPPLY_PIN_LAYER = M6

# PINS
# Slice input on the west, core-side interfaces on the east, test and resets on the south.
export PIN_SIDES = left=in_*,clk_sl right=bw_*,rd_*,jc_*,sts_*,cfg_*,clk_core bottom=scan_*,rst_*
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_COMMON)/pins.tcl

# SCAN
# Two balanced chains on the slice clock and one on the core clock, in the order of the scan ports.
export SCAN_CHAINS = clk_sl clk_sl clk_core
export SCAN_EXCLUDE_FILE = $(SLICE_BUILD)/synth/sync_instances.txt
export SCAN_CHAIN_FILE = $(SLICE_BUILD)/scan_chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/detail_place.tcl
export SKIP_REPORT_METRICS = 1
