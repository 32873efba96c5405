# COMPACT DERIVATIVE
# The same RTL, constraints, clocks and targets as the base grade on smaller outlines (specification,
# Compact derivative). The outlines read these settings and write them into their output, so a change here
# redoes the floorplans that use it.
BUILD_DIR := build/compact
CONFIG_SUFFIX := _compact
TOP_OFFSET_LIST := flow/variants/compact_offsets.txt
TOP_OFFSET_REASONS := flow/variants/compact_offset_reasons.txt

# Outlines from set areas in um2, so that a slightly different top synthesis over the compact partition's views
# cannot move them. The partition's is its released synthesized area (runs of the release 1.0 layouts). The top's
# own cells synthesize to 10,139.0 um2 here and 10,184.9 um2 in the low-power derivative, which shares this outline,
# with the scheduler that reads rounds as they are written; on 9,960 um2 they start at 62.9% and 63.5% of the area
# left to logic, under TOP_LOGIC_START_MAX. The released 9,494.6 um2 would start them above it.
export SLICE_OUTLINE_AREA := 1558.179
export TOP_OUTLINE_AREA := 9960.0

# PARTITION
# 68% at the start on the released 142-row height, since the east edge carries 405 pins at two M4 tracks;
# the area comes from the width. Placement density above the starting utilization.
export SLICE_START_UTILIZATION := 0.68
export SLICE_PLACE_DENSITY := 0.74

# TOP
# 60% of the top's own area at the start. The 198 um partition column is taller than a 1 to 1.1 core of that
# area, so the core height follows the column and its margin and the width takes the rest of the area.
export TOP_START_UTILIZATION := 0.60
# Placement density above the minimum that the placer finds feasible on this floorplan (0.715 at the first
# global placement, design review C2), as for the partition.
export TOP_PLACE_DENSITY := 0.73
# The floorplan check refuses a start above this share of the area left to logic (plan: about 62%).
export TOP_LOGIC_START_MAX := 64
export TOP_CORE_SHAPE := column
# Pin halos of 2.0 um in place of 3.0 (the strips and halos that take no logic are trimmed).
export TOP_PIN_HALO := 2.0
# Odd-round banks north and south of the keep-out by the plan, not by a width test: each pair side by side in
# one row of macros, on the first row clear of the keep-out (a stack in the keep-out's columns walled off the
# east edge; compact baseline record).
export TOP_ODD_BANKS := north_south_rows
# With the column nearly as tall as the core, the north edge's pins stand east of the column.
export TOP_NORTH_PINS := east_of_column
# The monitor's corridor, designed in: 16 M6 and 16 M7 tracks held by routing blockages from the floorplan.
export TOP_CORRIDOR_TRACKS := 16
# The slice inputs' hold is repaired on global routes with 15 ps more margin than the flow's 10 ps, since one
# of them lost 22 ps from global to detailed routing (compact closure record).
export TOP_SLICE_INPUT_HOLD_MARGIN_PS := 15
# Register-file groups still off their intent after the repair try eight tree nets on the routes in up to three
# passes (a context read clock ended 20.5 ps off with four nets in two).
export TOP_OFFSET_ROUTE_NETS := 8
export TOP_OFFSET_ROUTE_PASSES := 3
FLOORPLAN_SUFFIX := _compact
# The own utilization check's start values (its window is the floorplan check's, -3 to +8 points).
OWN_SLICE_START_PCT := 68
OWN_TOP_START_PCT := 60

# No ECO: the corridor that ECO 1 cleared on the released tops is part of this floorplan, and the hand-off
# views come from the variant's own routed top with the corridor file that its floorplan writes.
ECO :=
HANDOFF_TOP_LAYOUT := designed
IR_SOURCES := signoff/lodm_top_compact.sources.toml
BUMPS_CHECK_SOURCES := 1
