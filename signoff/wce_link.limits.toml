kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["scan_clk*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[[timing.clock]]
name = ["phy_full*"]
modes = ["full_rate", "half_rate"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["phy_half*"]
modes = ["full_rate", "half_rate"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name = ["core_clk*"]
modes = ["full_rate", "half_rate"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

# OUTLINE
# The partition's outline at the specification's 58% utilization of its
# routed cells (about 3,110 um2 in all), near 3:2 with the long side on
# the PHY edge.
[[goal]]
figure = "die_area_um2"
max = 5550
