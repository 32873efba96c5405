# CORNERS
# Repairs see SS and FF together. The register files have one typical view, which stands in both corners,
# and each partition has a view of its own layout for each corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(TOP_SLICE_VIEWS)/lodm_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(TOP_SLICE_VIEWS)/lodm_slice_fast.lib

# CLOCK TREE
# The partitions' clock pins are balanced by the insertion delay of their views. The register files are
# taken off the tree while it is built and attached at their offsets afterwards (cts_setup.tcl,
# cts_repair.tcl). The tree builder's own options are in the tools folder.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)cts_setup.tcl
export TOP_CLOCK_TRUNK
include $(TOP_FLOW_DIR)../../tools/top_clock_tree.mk
export MIN_CLK_ROUTING_LAYER = M4
TOP_OFFSETS ?= $(TOP_FLOW_DIR)offsets.txt
export TOP_OFFSETS
export SCAN_CHAIN_TREE_FILE = $(TOP_BUILD)/scan_chains_tree.txt

# REPAIR AFTER THE TREE
# Port budgets move to the mean clock arrival once the tree stands, so the flow's own repair in the clock
# tree step is skipped and the hook repairs after reading the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)cts_repair.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Signals on M2 to M7 (M1 for pin access), M8 and M9 for the mesh alone. The keep-out's obstructions on M1
# to M5 come from the floorplan. The flow's repair after global routing is replaced by the hook's, which
# first sets the offsets again on the routed clock wires.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)../../tools/top_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)global_route.tcl

# FILL AND FINAL
# Fillers of each flavour and no decap, as in the partitions. The partitions' GDS is merged in; the register
# files have no layout in the kit.
override export FILL_CELLS = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)final_setup.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)final_report.tcl
