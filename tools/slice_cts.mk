# CLOCK TREE OPTIONS OF THE LAYOUT TOOL
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The bound of 30 ps keeps the port
# registers near the mean arrival, -max_sink_slew 60 ps at SS keeps the register clock pins under the kit's
# clock slew limit at every corner, and -no_inverters builds the tree of buffers alone.
SLICE_CTS_TOOL_ARGS = -no_inverters -max_skew 30 -max_sink_slew 60
