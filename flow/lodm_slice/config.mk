export PLATFORM = asap7
export DESIGN_NICKNAME = lodm_slice
export DESIGN_NAME ?= lodm_slice

FLOW_SLICE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
FLOW_COMMON := $(FLOW_SLICE)../common

# LIBRARIES
# LVT comes first, so flops, clock buffers and taps are LVT. Timing is at SS.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Repairs see SS and FF together, each with the whole constraint file.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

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
# A variant's outline may name a density of its own (above its starting utilization).
export PLACE_DENSITY = $(or $(SLICE_PLACE_DENSITY),0.66)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/detail_place.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# A buffer tree with BUFx12 at the root, skew bounded so that the port registers stay near the mean arrival.
# The trunk gets double width and spacing after the tree is built (cts_repair.tcl), so the tree builder
# applies no rule of its own.
# The bound on skew and the tree builder's other own options come from the tools' settings.
include $(FLOW_SLICE)../../tools/slice_cts.mk
export PRE_CTS_TCL = $(FLOW_SLICE)cts_setup.tcl
export CTS_ARGS = -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -apply_ndr none $(SLICE_CTS_TOOL_ARGS)
export MIN_CLK_ROUTING_LAYER = M4

# REPAIR AFTER THE TREE
# Port budgets move to the mean clock arrival once the tree stands, so the flow's own repair in the clock
# tree step is skipped and the hook repairs after reading the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SLICE)cts_repair.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SLICE)global_route.tcl

# FILL AND FINAL
# Fillers of each flavour, so that every gap matches its neighbours' implant, and no decap, because they go
# in after routing and must carry no metal but the rails. The platform appends decaps to any list, so this
# one overrides it.
override export FILL_CELLS = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
export POST_FINAL_REPORT_TCL = $(FLOW_SLICE)final_report.tcl
