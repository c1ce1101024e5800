include = "signoff/wce_link.limits.toml"
design = "designs/wce_link.json"
patience = 3

[files]
synth = "build/wce_link/1_synth.v"
odb = "build/wce_link/final.odb"
gds = "build/wce_link/final.gds"

# MODES
[[mode]]
name = "full_rate"
sdc = ["constraints/wce_link/full_rate.sdc"]

[[mode]]
name = "half_rate"
sdc = ["constraints/wce_link/half_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/wce_link/scan_shift.sdc"]

# PHY PORTS
# The PHY budgets count from the module clock's mean register arrival.
[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["full_rate"]
input_ns = [0.04, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["half_rate"]
input_ns = [0.04, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["sideband*"]
modes = ["full_rate"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["sideband*"]
modes = ["half_rate"]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CORE PORTS
# Register to register with the top: half of the period on each side.
[[timing.port]]
name = ["rel_ptr*", "flit_read*"]
modes = ["full_rate", "half_rate"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["head_valid*", "head_seq*", "flit_data*", "crc_errors*", "refusals*", "window_errors*", "rate_is_half*", "link_up*"]
modes = ["full_rate", "half_rate"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN PORTS AND DEFAULTS
# Shift runs at 10 ns with every port given half of it.
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after global placement"

# CROSSINGS
# The switch's leg requests each combine the rate select and the PHY reset
# with the other leg's enable, so that a leg starts only after the other
# has stopped. Each request then passes two falling-edge flops of its own
# word clock. A first stage therefore sees more than one foreign signal by
# design, which the synchroniser scheme does not allow.
[[crossing]]
scheme = "other"
from = ["rate_half", "phy_rst_n", "u_clock_switch.full_enable"]
to = ["u_clock_switch.full_stage1", "u_clock_switch.half_stage1"]
reason = "glitch-free clock switch handshake between the two word clocks, two falling-edge stages a leg"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous core reset, released through the reset synchronizers of core_clk and the module clock"

[[crossing]]
scheme = "reset"
from = ["phy_rst_n"]
reason = "asynchronous PHY reset, synchronized on both edges into the module clock"

# Bit 2 of the read pointer's Gray code equals bit 2 of the binary pointer,
# and synthesis keeps one flop for both. With the RTL of the release it
# keeps the name read_gray[2]; with the read side of commit 1615bd4 it kept
# read_pointer[2]. Every name listed here must start a crossing, so the
# listing follows the RTL that is built.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write.write_gray", "u_fifo.u_read.read_gray", "u_release_pointer.pointer_gray", "u_status.crc_gray", "u_status.refusal_gray", "u_status.window_gray", "u_deskew.aligned"]
reason = "Gray-coded FIFO pointers, release pointer and counters, each moving one bit at a time, and the link-up level, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.u_storage.entry_store[*].entry_data"]
to = ["u_fifo.u_read.flit_data", "u_fifo.u_read.head_seq"]
reason = "FIFO words, written before the write pointer moves and read only once its synchronized Gray copy shows the entry"
