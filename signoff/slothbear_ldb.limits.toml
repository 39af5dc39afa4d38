# Slothbear-LDB: targets of the specification

kind  = "block"
kit   = "asap7"
cells = 96000                       # ceiling: twice the planned 48,000

[limits]
ir_drop_pct = 3.0                   # per rail, at the workload's power

[routing]
top_layer = "M7"                    # M8 and M9 carry the chip's grid

[power]
macro_mw.fakeregfile_64x64 = 1.2    # each staging macro at full load, an estimate

# Clocks by mode
[[timing.clock]]
name           = ["axil_clk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.038]

# Port budgets, functional mode
[[timing.port]]
name      = ["core_freeze"]
modes     = ["func"]
output_ns = [0.0, 0.69]
load_ff   = 10

[[timing.port]]
name      = ["mem_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.56]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.44]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Port budgets, scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Sustained throughput, from the workload run
[[goal]]
figure = "bench_line_reads_per_kcycle"
min    = 2000

[[goal]]
figure = "bench_line_writes_per_kcycle"
min    = 2000

[[goal]]
figure = "bench_freeze_cycles"
max    = 0

# Consume to result with the line present, over all runs
[[goal]]
figure = "bench_max_present_latency_cycles"
max    = 6

# Outline fixed at RTL freeze: die 157.842 x 157.950 um (core 153.522 x 153.630 um)
[[goal]]
figure = "die_area_um2"
max    = 24931.2
