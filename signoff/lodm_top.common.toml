# PORT BUDGETS
# The functional budgets hold in the shift mode too.
[[timing.port]]
name = "sl*"
modes = ["shift"]
input_ns = [0.0, 0.46]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fp*_ready"
modes = ["shift"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fp*"
modes = ["shift"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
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
from = ["*.request$*", "*.acknowledge$*", "*.irq_pending*"]
to = ["*u_sync_*"]
reason = "APB request and acknowledge, and the interrupt, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*.request_address*", "*.request_write*", "*.request_data*", "*.response_data*", "*.response_error*"]
reason = "APB access and response, held by one side and captured by the other on its synchronized handshake"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_sl*_n"]
to = ["u_slice*.rst_*"]
reason = "raw resets into the slices, which synchronize them in each domain and check those synchronizers in their own run"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
reason = "raw resets, asserted asynchronously and released through a reset synchronizer in each domain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after placement"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# The slice partition, hardened once and placed four times.
[[macro]]
name = "lodm_slice"
lef = "$slice/views/lodm_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/views/lodm_slice_slow.lib", typical = "$slice/views/lodm_slice_typical.lib", fast = "$slice/views/lodm_slice_fast.lib" }

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "Every register is a 32-bit word, so the byte address bits 1:0 are ignored, as the interface states. The bridge starts an access on apb_psel and answers at the earliest in the access phase, so apb_penable carries nothing that it needs; the bench's APB runs cover both phases."
