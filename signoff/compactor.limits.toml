# Ray write-back compactor, top level. The figures are the specification's.
kind = "block"
kit = "asap7"

# twice the top level's own estimate of 18,000 cells
cells = 36000

# lite_clk is divided from clk outside the compactor and edge-aligned with it
related_clocks = [["clk", "lite_clk"]]

[limits]
# 3% per rail, shared between the top and each bank
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ray_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "retire_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# one record accepted in every cycle of the workload's steady-state window
[[goal]]
figure = "bench_records_per_cycle"
min = 1.0

# 32 bytes a cycle on the AXI4 write data channel over the same window
[[goal]]
figure = "bench_bytes_out_per_cycle"
min = 31.8

# input register to merged write in each bank, over every run
[[goal]]
figure = "bench_max_latency_bank0_cycles"
max = 7

[[goal]]
figure = "bench_max_latency_bank1_cycles"
max = 7

[[goal]]
figure = "bench_max_latency_bank2_cycles"
max = 7

[[goal]]
figure = "bench_max_latency_bank3_cycles"
max = 7

# outline fixed at RTL freeze (288.144 x 346.680 um, from 50% utilization in the bank); it never grows
[[goal]]
figure = "die_area_um2"
max = 99894
