# CLOCK WIRES
# The tree routes on M4 to M6 (MIN_CLK_ROUTING_LAYER to MAX_ROUTING_LAYER), whose resistance is 12 to 20
# mohm/um against the platform's clock estimate of 51. M5 stands for that range while the tree is built
# and repaired, so buffers are spaced for the wires that they will drive.
set_wire_rc -clock -layer M5
