# PORT BUDGETS
# Derived in the specification from the top's budgets.
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bw_*"
output_ns = [0.0, 0.6]
load_ff = 10

[[timing.port]]
name = "rd_*"
output_ns = [0.0, 0.6]
load_ff = 10

[[timing.port]]
name = "jc_*"
output_ns = [0.0, 0.6]
load_ff = 10

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.6]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*write_pointer_q*", "*write_request_q*", "*write_busy_q*", "*read_pointer_q*", "*read_request_q*",
        "*u_sync_write_request.stage_q[1]*", "*u_sync_read_request.stage_q[1]*"]
to = ["*u_sync_*"]
reason = "Gray pointers and the FIFO's reset handshake, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*config_request_q*", "*config_seen_q*", "*status_request_q*", "*status_seen_q*"]
to = ["*u_sync_*"]
reason = "request and acknowledge toggles of the configuration and status transfers"

[[crossing]]
scheme = "qualified"
from = ["*g_entry*.data_q*"]
reason = "FIFO words, selected by the read address, which follows from the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["*config_hold_q*", "*status_hold_q*"]
reason = "configuration and status held until acknowledged, copied only on the synchronized request toggle"

[[crossing]]
scheme = "reset"
from = ["rst_sl_n", "rst_core_n"]
reason = "raw resets, asserted asynchronously and released through a reset synchronizer in each domain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after placement"

# MACROS
# The banks' register files, whose models the top's bench needs when it tests the slice where it stands.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]
