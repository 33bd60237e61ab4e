kind = "block"
kit = "ihp-sg13g2"

# top level without its partitions: 12,000 cells planned; the ceiling is twice that
cells = 24000

[limits]
# 3% per rail for the die, shared between partition and top
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# converters beside the south edge
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.0, 2.7]

# report stream, both directions
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# transmitter strobe and code cross the die
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# sustained workload: one report per cycle, none lost
[[goal]]
figure = "bench_report_burst_pct"
min = 100

[[goal]]
figure = "bench_lost_reports"
max = 0
