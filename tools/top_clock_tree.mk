# TOP CLOCK TREE OPTIONS
# The router's tree builder takes a skew bound, a slew bound at the sinks and a buffer-only tree as options
# of its own. BUFx12 at the root and LVT buffers below it; the skew bound keeps the port registers near the
# mean, and no rule is applied, because the hook gives the trunk its own after the tree.
export CTS_ARGS = -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -no_inverters -max_skew 40 -max_sink_slew 60 -apply_ndr none
