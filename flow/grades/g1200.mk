# SPEED GRADE 1.2 GHZ
# clk_core at 833.3 ps with a setup uncertainty of 3% (25.0 ps). The slice clocks, clk_apb, the shift clocks,
# the port budgets and the outlines are the base grade's. The constraint files read the period from the
# environment, and the sign-off configurations give the same values to their modes.
export CORE_PERIOD_PS := 833.3
export CORE_SETUP_UNCERTAINTY_PS := 25.0

BUILD_DIR := build/g1200
CONFIG_SUFFIX := _g1200
TOP_OFFSET_LIST := flow/grades/g1200_offsets.txt
TOP_OFFSET_REASONS := flow/grades/g1200_offset_reasons.txt

# The register files' power scales with the core clock (the specification's 2.0 and 0.6 mW at 1.125 GHz).
IR_MACRO_MW := fakeregfile_128x64 2.14 fakeregfile_32x46 0.64

# Offsets on global routes: only the groups off by more than 15 ps are attached again, in up to four rounds.
export TOP_OFFSET_ROUNDS := 4

# Tree drivers under attach buffers are sized up while their registers sit more than 20 ps behind the mean,
# since the port registers of the grade must stay within 41.7 ps of it.
export TOP_TREE_DRIVER_BOUND_PS := 20

# Outlines: the base grade's, from its synthesized areas in um2 (runs of the release 1.0 layouts), so that the
# grade keeps the die sizes, the partition column and the supply points of the sign-off configurations.
export SLICE_OUTLINE_AREA := 1558.179
export TOP_OUTLINE_AREA := 9494.598
