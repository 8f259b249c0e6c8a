# Puffin-VLD, sky130hd implementation, 90 MHz grade: the targets of the block implementation specification with the core clock at 11.11 ns.
kind = "block"
kit = "sky130hd"
cells = 76000                       # ceiling: twice the planned 38,000 standard cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
corner = "ss_100C_1v60"             # the corner of the specification's targets
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0 }

# Clocks by mode: functional at 90 MHz core and 50 MHz APB, scan shift at 25 MHz on both.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.11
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

# Functional port budgets by interface: each 75 MHz figure times 11.11 / 13.33, rounded up to 10 ps, so the neighbors keep their share of the period; each holds in both directions. APB keeps its own clock and budget.
[[timing.port]]
name = ["bs_*"]
modes = ["func"]
input_ns = [0.0, 5.01]
output_ns = [0.0, 5.01]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 5.59]
output_ns = [0.0, 5.59]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 4.42]
output_ns = [0.0, 4.42]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 5.59]
output_ns = [0.0, 5.59]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Scan ports in the functional mode, and every port in scan shift: 40% of the clock outside the block.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Throughput from the workload run, and the block turnaround: the largest unstalled change over every run.
[[goal]]
figure = "bench_cycles_per_mb"
max = 300

[[goal]]
figure = "bench_max_block_gap_cycles"
max = 6

# Outline fixed at RTL freeze: die of 3320.28 x 1672.80 um from 46% starting utilization at about 2:1.
[[goal]]
figure = "die_area_um2"
max = 5554200
