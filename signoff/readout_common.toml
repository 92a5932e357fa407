# Readout block, sign-off settings of both grades: port drivers and loads, scan, crossings

# drivers and loads at every port, in every mode: a 4x buffer drives each input, and the loads are the chip's routes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 17

[[timing.port]]
name = "rst_n"
load_ff = 87

[[timing.port]]
name = "adc_*"
load_ff = 87

[[timing.port]]
name = "res_*"
load_ff = 92

[[timing.port]]
name = "drain_ready"
load_ff = 173

[[timing.port]]
name = "ring_rst_n"
load_ff = 173

[[timing.port]]
name = "ring_in_*"
load_ff = 173

[[timing.port]]
name = "scan_in*"
load_ff = 173

[[timing.port]]
name = "scan_en"
load_ff = 173

[[timing.port]]
name = "scan_mode"
load_ff = 173

[[timing.port]]
name = "drain_valid"
load_ff = 178

[[timing.port]]
name = "drain_data*"
load_ff = 178

[[timing.port]]
name = "ring_out_*"
load_ff = 178

[[timing.port]]
name = "scan_out*"
load_ff = 178

# scan ports in functional mode, on the budgets of the drain and the ring
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

# In scan shift the chains get 16 ns of the 40 ns cycle at each end, and the other ports keep their functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# scan, added by the layout flow
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches eight chains between scan_in and scan_out; the RTL ties scan_out low and leaves scan_in unread"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester holds every register's reset from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_fifo.wr_gray", "u_config.u_fifo.rd_gray"]
reason = "Gray pointers of the ring-to-core FIFO, four stages at the far side"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_fifo.ring_flush", "u_config.u_fifo.ring_flush_ack", "u_config.u_fifo.core_flush", "u_config.u_fifo.core_flush_ack"]
reason = "flush requests and acknowledgements, held until the other side answers, so that either reset empties both sides of the FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.status_request", "u_config.status_ack"]
reason = "toggle handshake of the status snapshot, each level held until it is answered"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_fifo.g_entry*"]
reason = "FIFO words, written before the write pointer moves and read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_hold"]
reason = "status snapshot, held from the request toggle until the ring has copied it behind the synchronized request"

# The block's share of the specification's 2% static drop per rail, fed at the chip's TopMetal2 crossings
[[goal]]
figure = "ir_drop_pct"
max = 0.5
