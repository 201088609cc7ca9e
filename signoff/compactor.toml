include = "signoff/compactor.limits.toml"
design = "designs/compactor.json"

[files]
synth = "build/compactor/synth.v"
def = "build/compactor/final.def"
gds = "build/compactor/compactor.gds"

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
model = ["tb/macro_monitor_pkg.sv", "tb/fakeregfile_128x64.sv"]

[[macro]]
name = "compactor_bank"
lef = "build/compactor_bank/compactor_bank.lef"
gds = "build/compactor_bank/compactor_bank.gds"
lib = { slow = "build/compactor_bank/compactor_bank_SS.lib", typical = "build/compactor_bank/compactor_bank_TT.lib", fast = "build/compactor_bank/compactor_bank_FF.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by placement after synthesis, and the RTL ties scan_out low"

# structure
[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst"]
reason = "every line leaves as one incrementing burst of two 32-byte beats, so the burst shape never changes"

# power
[power]
mode = "func"
