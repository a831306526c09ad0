# Dryas-CRX limits for the 150 MHz speed grade, from the specification: the base design's, with a 6.666 ns clk period

kind = "block"
kit = "ihp-sg13g2"

# ceiling of twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# function mode clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# function mode ports
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "act_*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# scan shift ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_symbols_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 10

# footprint of the base design, whose die area 53% starting utilization gave at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 1416000
max = 1417167

# power on the workload at 150 MHz: 92.6 pJ per symbol, as 50 mW at 540 Mbaud
[[goal]]
figure = "power_mw"
max = 55.5
