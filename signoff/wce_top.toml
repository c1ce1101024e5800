include = "signoff/wce_top.limits.toml"
design = "designs/wce_top.json"
patience = 4

# The routed partition's views. The early checks run on the placed ones
# (-D views=build/wce_link/views).
[vars]
views = "build/wce_link/final_views"

[files]
synth = "build/wce_top/1_synth.v"
odb = "build/wce_top/final.odb"
gds = "build/wce_top/final.gds"

# MODES
[[mode]]
name = "full_rate"
sdc = ["constraints/wce_top/full_rate.sdc"]

[[mode]]
name = "half_rate"
sdc = ["constraints/wce_top/half_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/wce_top/scan_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.sv"]

[[macro]]
name = "wce_link"
lef = "$views/wce_link.lef"
gds = "build/wce_link/final.gds"
lib = { slow = "$views/wce_link_SS.lib", typical = "$views/wce_link_TT.lib", fast = "$views/wce_link_FF.lib" }

# EXTRA RUNS OF THE SAME BENCH
# The design file holds the twelve runs that a bench may have. These add the
# round-robin tie of two heads of equal age, and each reset alone at its
# minimum length with the first access the interface allows after it.
[[extra_bench]]
top = "wce_top_tb"
files = ["tb/wce_tb_pkg.sv", "tb/wce_top_tb.sv"]
plusargs = [
  "+test=tie +seed=12",
  "+test=reset_alone +reset=core_rst_n +seed=21",
  "+test=reset_alone +reset=m0_phy_rst_n +seed=22",
  "+test=reset_alone +reset=m1_phy_rst_n +seed=23",
  "+test=reset_alone +reset=m2_phy_rst_n +seed=24",
  "+test=reset_alone +reset=m3_phy_rst_n +seed=25",
]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after global placement"

# SCAN PORTS AND DEFAULTS
# Shift runs at 10 ns with every port given half of it. Every input sees a
# mid-size buffer of the neighbouring block and every output 10 fF.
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

# CROSSINGS
# The asynchronous inputs of the top. Inside each partition they meet its
# own synchronizers and clock switch, which the partition's sign-off checks
# against its own entries; seen from the top, the partition is a block whose
# inside is not searched, so those entries are taken on their reasons here.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "asynchronous core reset, released through the top's two-stage reset synchronizer on core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_link*.core_rst_n"]
reason = "asynchronous core reset into each partition, which releases it through its own reset synchronizers of core_clk and the module clock (the partition's reset entry for core_rst_n)"

[[crossing]]
scheme = "other"
from = ["m*_phy_rst_n"]
to = ["u_link*.phy_rst_n"]
reason = "asynchronous PHY reset, straight from its pin to the partition, which synchronizes it on both edges into the module clock (the partition's reset entry for phy_rst_n)"

[[crossing]]
scheme = "other"
from = ["m*_rate_half"]
to = ["u_link*.rate_half"]
reason = "rate select, straight from its pin to the partition's glitch-free clock switch, whose two falling-edge stages a leg take it (the partition's clock-switch entry)"
