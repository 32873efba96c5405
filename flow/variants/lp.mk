# LOW-POWER DERIVATIVE
# The compact derivative with its clocks gated by use (specification, Low-power derivative): the same
# outlines, floorplans, corridor, constraints and targets, with the RTL's low-power gates selected by the
# define of its own design files. Everything else is the compact derivative's settings.
include flow/variants/compact.mk

BUILD_DIR := build/lp
CONFIG_SUFFIX := _lp
SLICE_DESIGN := designs/lodm_slice_lp.json
TOP_DESIGN := designs/lodm_top_lp.json
TOP_OFFSET_LIST := flow/variants/lp_offsets.txt
TOP_OFFSET_REASONS := flow/variants/lp_offset_reasons.txt

# Every register-file clock pin hangs on its clock gate: the tree attaches the gates at the offsets, and the
# offset table holds each pin to its gate.
export TOP_REGISTER_FILE_GATES := 1
# The gated groups move more between estimates than the compact top's sinks: three rounds of attaching again
# on global routes, each only for the groups off by more than 15 ps.
export TOP_OFFSET_ROUNDS := 3
# Four tree nets in two passes on the routes, as the base grade: with the compact derivative's eight in three, a
# gated context write clock ended 21.2 ps off its intent, with four in two 14.6 ps.
export TOP_OFFSET_ROUTE_NETS := 4
export TOP_OFFSET_ROUTE_PASSES := 2
