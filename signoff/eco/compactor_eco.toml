include = ["signoff/compactor.limits.toml", "build/eco/error_status/compactor/nets_rerouted.toml"]
design = "build/eco/both/compactor.json"

[files]
synth = "build/eco/error_status/compactor/synth.v"
def = "build/eco/error_status/compactor/final.def"
gds = "build/eco/error_status/compactor/compactor.gds"

# a metal-only change of the released top
[frozen]
start = "build/compactor/final.def"
keep = ["base_layers", "placement", "ports", "pins", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the patch is routed on M1 to M6, M7 carries supply straps, the reserved tracks of the core's buses and the long wires over the banks, and M8 and M9 carry the supply"

# modes
[[mode]]
name = "func"
sdc = ["constraints/compactor.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compactor.shift.sdc"]

# macros
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/both/tb/macro_monitor_pkg.sv", "build/eco/both/tb/fakeregfile_128x64.sv"]

# the bank after its own rehearsal, whose whole run the check of levels reads
[[macro]]
name = "compactor_bank"
lef = "build/eco/hold_gap/compactor_bank/compactor_bank.lef"
gds = "build/eco/hold_gap/compactor_bank/compactor_bank.gds"
lib = { slow = "build/eco/hold_gap/compactor_bank/compactor_bank_SS.lib", typical = "build/eco/hold_gap/compactor_bank/compactor_bank_TT.lib", fast = "build/eco/hold_gap/compactor_bank/compactor_bank_FF.lib" }
report = "build/signoff/compactor_bank_hold_gap/report.json"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by placement after synthesis, and the RTL ties scan_out low"

# clock domain crossings
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan data into the banks' chains: in func scan_en holds 0, so no flop takes it, and the constraints cut its setup check alone"

# structure
[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst"]
reason = "every line leaves as one incrementing burst of two 32-byte beats, so the burst shape never changes"

[[allow]]
what = "unread_input"
names = [
  "ray_data[258]", "ray_data[259]", "ray_data[268]", "ray_data[269]", "ray_data[270]", "ray_data[271]", "ray_data[272]", "ray_data[273]",
  "ray_data[274]", "ray_data[275]", "ray_data[276]", "ray_data[277]", "ray_data[278]", "ray_data[279]", "ray_data[280]", "ray_data[281]",
  "ray_data[282]", "ray_data[283]", "ray_data[284]", "ray_data[285]", "ray_data[286]", "ray_data[287]", "ray_data[288]", "ray_data[289]",
  "ray_data[290]", "ray_data[291]", "ray_data[292]", "ray_data[293]", "ray_data[294]", "ray_data[295]", "ray_data[296]", "ray_data[297]",
  "ray_data[298]", "ray_data[299]", "ray_data[300]", "ray_data[301]", "ray_data[302]", "ray_data[303]", "ray_data[304]", "ray_data[305]",
  "ray_data[306]", "ray_data[307]", "ray_data[308]", "ray_data[309]", "ray_data[310]", "ray_data[311]", "ray_data[312]", "ray_data[313]",
  "ray_data[314]", "ray_data[315]", "ray_data[316]", "ray_data[317]", "ray_data[318]", "ray_data[319]",
]
reason = "reserved bits of the record header (bits 259:258 and 319:268), which the compactor ignores"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset of an AXI4-Lite address selects nothing"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "every write is a whole 64-byte line, so the address is line aligned"

# margins: setup at SS at least 40 ps, hold at least 5 ps beyond the 8 ps uncertainty
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# power
[power]
mode = "func"
