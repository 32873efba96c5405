# NOISE CURES
# The router's repair after global routing buffers nets that run over hardened blocks against switching
# neighbours. No limit asks for that, and on the top it took 8,368 buffers that overflowed the routes beside
# the partitions, so those cures are off. Slew, capacitance and wire length are still repaired.
set_signoff_parts -noise_cures 0
