# Puffin-VLD, IHP SG13G2 reference, synthesized only: the targets of the block implementation specification.
kind = "block"
kit = "ihp-sg13g2"
cells = 106000                      # ceiling: twice about 53,000 cells, the 38,000 sky130hd cells at the 1.4 ratio seen for register-heavy logic on IHP

# Clocks by mode: functional at 75 MHz core and 50 MHz APB, scan shift at 25 MHz on both.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.33
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Functional port budgets by interface; each interface's figure holds in both directions.
[[timing.port]]
name = ["bs_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan ports in the functional mode, and every port in scan shift: 40% of the clock outside the block.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput from the workload run, and the block turnaround: the largest unstalled change over every run.
[[goal]]
figure = "bench_cycles_per_mb"
max = 300

[[goal]]
figure = "bench_max_block_gap_cycles"
max = 6
