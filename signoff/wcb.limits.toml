# Warpath-WCB: limits of the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeregfile_64x64 = 1.5

[routing]
top_layer = "M7"

# core clock: 870 MHz base; setup uncertainty 3% of the base period
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1494
uncertainty_ns = [0.008, 0.0345]

# APB clock: 100 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets as shares of the period (555, 445, 445 and 500 ps at 900 MHz)
[[timing.port]]
name = "mesh_wr_*"
modes = ["func"]
input_pct = [0.0, 49.95]
output_pct = [0.0, 49.95]

[[timing.port]]
name = "bisnp_*"
modes = ["func"]
input_pct = [0.0, 40.05]
output_pct = [0.0, 40.05]

[[timing.port]]
name = "rwd_*"
modes = ["func"]
input_pct = [0.0, 40.05]
output_pct = [0.0, 40.05]

[[timing.port]]
name = "birsp_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.05]
output_pct = [0.0, 40.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput: one write, one snoop and one line drained every cycle
[[goal]]
figure = "bench_write_bytes_per_cycle"
min = 64.0

[[goal]]
figure = "bench_drain_bytes_per_cycle"
min = 64.0

[[goal]]
figure = "bench_snoops_per_cycle"
min = 1.0

# outline at RTL freeze: core 215.46 x 135.00 um (1.60:1) at 47% utilization, die with its margin
[[goal]]
figure = "die_area_um2"
max = 30890.0
