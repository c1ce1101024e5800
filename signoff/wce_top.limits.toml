kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = ["scan_clk*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[[timing.clock]]
name = ["m*_phy_full*"]
modes = ["full_rate", "half_rate"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["m*_phy_half*"]
modes = ["full_rate", "half_rate"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name = ["core_clk*"]
modes = ["full_rate", "half_rate"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.port]]
name = ["m*_rx_data*", "m*_rx_valid*"]
modes = ["full_rate"]
input_ns = [0.04, 0.4]

[[timing.port]]
name = ["m*_rx_data*", "m*_rx_valid*"]
modes = ["half_rate"]
input_ns = [0.04, 0.8]

[[timing.port]]
name = ["m*_sideband*"]
modes = ["full_rate"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["m*_sideband*"]
modes = ["half_rate"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["db_data*", "db_header*", "db_valid*"]
modes = ["full_rate", "half_rate"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["db_credit*"]
modes = ["full_rate", "half_rate"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["status*"]
modes = ["full_rate", "half_rate"]
output_ns = [0.0, 0.45]

[[goal]]
figure = "bench_flits_per_kcycle"
min = 990

# OUTLINE
# The top's outline at the specification's 53% utilization of every
# level's cells and the fourteen register files (about 20,200 um2 in all),
# four partitions wide.
[[goal]]
figure = "die_area_um2"
max = 39000
