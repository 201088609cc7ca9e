# Staging bank partition, placed four times. The figures are the specification's.
kind = "block"
kit = "asap7"

# twice the bank's own estimate of 22,000 cells
cells = 44000

[limits]
# 3% per rail, shared between the top and each bank
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze (138.078 x 138.240 um, 50% utilization); it never grows
[[goal]]
figure = "die_area_um2"
max = 19088
