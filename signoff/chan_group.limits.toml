# Snowbell-QAM channel-group partition: the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the partition's estimate of 17,000

[limits]
ir_drop_pct = 1.0                  # 3% per rail, shared: 2% at the top, 1% in a partition

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: 615,575 um2 of cells after scan replacement at 58% of the core
# (1.061 mm2) and the core margins give about 1.089 mm2; the bound allows one point of
# utilization below 58%
[[goal]]
figure = "die_area_um2"
max = 1107000
