include = ["signoff/compactor_bank.limits.toml", "build/eco/hold_gap/compactor_bank/nets_rerouted.toml"]
design = "build/eco/both/compactor_bank.json"

[files]
synth = "build/eco/hold_gap/compactor_bank/synth.v"
def = "build/eco/hold_gap/compactor_bank/final.def"
gds = "build/eco/hold_gap/compactor_bank/compactor_bank.gds"

# a metal-only change of the released bank
[frozen]
start = "build/compactor_bank/final.def"
keep = ["base_layers", "placement", "ports", "pins", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6"]
reason = "the patch is routed on M1 to M4, and M5 and M6 carry the supply straps, the port pins and the long wires of the bank"

# modes
[[mode]]
name = "func"
sdc = ["constraints/compactor_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compactor_bank.shift.sdc"]

# macros
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/both/tb/macro_monitor_pkg.sv", "build/eco/both/tb/fakeregfile_128x64.sv"]

# port budgets, the same in all four placements; the top delivers the broadcast and drain_ready at least 40 ps after
# the bank's mean register clock
[[timing.port]]
name = "bcast_*"
modes = ["func"]
input_ns = [0.04, 0.60]

[[timing.port]]
name = "bcast_*"
modes = ["shift"]
input_ns = [0.04, 0.50]

[[timing.port]]
name = "drain_ready"
modes = ["func"]
input_ns = [0.04, 0.55]

[[timing.port]]
name = "drain_ready"
modes = ["shift"]
input_ns = [0.04, 0.50]

[[timing.port]]
name = "drain_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.80]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.80]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by placement after synthesis, and the RTL ties scan_out low"

# margins: setup at SS at least 50 ps, hold at least 5 ps beyond the 8 ps uncertainty
[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# power
[power]
mode = "func"
