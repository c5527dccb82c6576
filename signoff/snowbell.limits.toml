# Snowbell-QAM top level: the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                      # twice the top's own estimate of 11,000

[limits]
ir_drop_pct = 2.0                  # 3% per rail, shared: 2% at the top, 1% in a partition

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0                 # crossings between clk and pclk, and the asynchronous resets

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0                   # APB at 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# Ports
[[timing.port]]
name = ["ts_data", "ts_chan", "ts_sop", "ts_valid"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["ts_credit"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["tx_data"]
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: twelve samples every eight cycles
[[goal]]
figure = "bench_tx_samples_per_8_cycles"
min = 12

# Outline at RTL freeze: four partitions of about 1.089 mm2, 986,577 um2 of top cells and banks
# at 52% of the rest of the core (1.897 mm2), 1.6:1 and the core margins give about 6.32 mm2;
# the bound allows one point of utilization below 52%
[[goal]]
figure = "die_area_um2"
max = 6360000
