include = "signoff/smc_lane.limits.toml"
design = "designs/smc_lane_tx_reset.json"

# Release 1.2: release 1.1's lane with threshold voltages recovered by slack (specification, section Power
# recovery)
[files]
synth = "build/eco/tx_reset/smc_lane/1_synth_patched.v"
odb = "build/eco/power/smc_lane/6_final.odb"
gds = "build/eco/power/smc_lane/6_final.gds"

[frozen]
start = "build/eco/tx_reset/smc_lane_final/6_final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline", "placement"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]
reason = "the ECO only swaps cells for their twins of another threshold voltage, which keep footprint and pins; no cell moves and no wire changes"

[[mode]]
name = "func"
sdc = ["constraints/smc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smc_lane.shift.sdc"]


[[timing.port]]
name = "rx_data*"                  # SerDes RX data arrives 832 ps after its clock at the pin, in both modes
modes = ["func", "shift"]
input_ns = [0.832, 0.832]
against = "pin"

[[timing.port]]
name = "tx_data*"                  # SerDes TX data must leave 832 ps before its clock edge at the pin, in both modes
modes = ["func", "shift"]
output_ns = [0.0, 0.832]
against = "pin"

[[timing.port]]
name = "*"                         # core-side ports: the top's transport registers keep 40% of the cycle
input_pct = [0, 40]                # (500 ps at clk_core); in shift mode 4 ns of the 10 ns shift clock
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains stitched after placement, with a buffer at each scan output; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is part of the partition's fixed port list; the lane's scan needs scan_en only"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.read_gray", "u_elastic_buffer.u_read_handshake.acknowledge", "u_elastic_buffer.u_read_handshake.request", "u_elastic_buffer.u_write_handshake.acknowledge", "u_elastic_buffer.u_write_handshake.request", "u_elastic_buffer.write_gray", "u_rx_lock.locked", "u_rx_parser.crc_error_toggle", "u_rx_parser.overflow_toggle", "u_tx_fifo.read_gray", "u_tx_fifo.u_read_handshake.acknowledge", "u_tx_fifo.u_read_handshake.request", "u_tx_fifo.u_write_handshake.acknowledge", "u_tx_fifo.u_write_handshake.request", "u_tx_fifo.write_gray"]
reason = "Gray pointers, handshake levels and toggles through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset.rst_out_n", "u_tx_reset.stage1"]
reason = "asynchronous assertion, synchronized release"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_core_reset.rst_out_n", "u_tx_core_reset.stage1"]
reason = "the TX reset caught in the core domain: asynchronous assertion, synchronized release; a two-flop synchronizer (u_tx_core_sync) follows, so that its assertion reaches the running core logic synchronized"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset.rst_out_n", "u_rx_reset.stage1"]
reason = "asynchronous assertion, synchronized release"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.rst_out_n", "u_core_reset.stage1"]
reason = "asynchronous assertion, synchronized release"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_entry[*].stored"]
to = ["u_transmitter.crc_data", "u_transmitter.crc_data_valid", "u_transmitter.diag_pending", "u_transmitter.metaframe_count", "u_transmitter.scrambler_state", "u_transmitter.word"]
reason = "FIFO entries read under the synchronized pointer"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_entry[*].stored"]
to = ["u_deskew_fifo.arrival_data", "u_deskew_fifo.arrival_marker"]
reason = "FIFO entries read under the synchronized pointer"


# TX reset pulses from 0.3 ns to ten core cycles in mid-traffic, a run beside the design's own twelve
[[extra_bench]]
top = "smc_lane_tb"
files = ["build/eco/tx_reset/src/tb/lane/smc_lane_tb.sv"]
plusargs = ["+test=reset_tx_pulse +seed=12"]
